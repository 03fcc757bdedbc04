Clock-tree trial after global placement
=======================================

This trial ran the clock-tree stage (``flow/cts.tcl``, settings in
``flow/cts.cfg``) on the globally placed, scan-stitched netlist of 47,532
cells, and wrote ``build/layout/5_cts.odb`` and ``.def``. It builds the trees
of clk_rx, clk_core and pclk below their clock muxes, gives every macro clock
pin a buffer of its own, balances the scan_clk branches ahead of the muxes,
reads the constraints again with the trees built, in all three modes, and
repairs setup and hold at the slow and fast corners. All figures rest on
placement estimates of the wires, not on extraction, and the register files
have a typical view only, so every figure that involves them is an estimate.
The stage took 4.5 minutes at 4 threads, most of it in setup repair.

Clock trees
-----------

``scripts/clock_report.tcl`` measures every sink, registers and macro clock
pins alike, at SS and FF, and the clock-pin slew at TT. Insertion is the
latest arrival at a sink, skew the spread of the sinks' arrivals midway
between the early and the late derate.

.. list-table::
   :header-rows: 1

   * - Mode
     - Clock
     - Sinks
     - Insertion SS / FF (ps)
     - Skew SS / FF (ps)
     - Slew TT (ps)
   * - func
     - clk_rx
     - 7,768
     - 296.8 / 186.2
     - 52.1 / 32.8
     - 39.0
   * - func
     - clk_core
     - 907
     - 260.3 / 161.0
     - 31.4 / 22.1
     - 26.6
   * - func
     - pclk
     - 132
     - 222.6 / 140.4
     - 1.8 / 2.9
     - 17.4
   * - shift, capture
     - scan_clk
     - 8,807
     - 279.7 / 171.2
     - 55.7 / 32.8
     - 39.0

The limits are 350 ps of insertion and 80 ps of skew on clk_rx, clk_core and
scan_clk, and 60 ps of clock-pin slew at TT. All are met.

The first attempt hung the macro clock pins directly on leaf nets of the
register tree after the tree was built. They arrived 200 to 440 ps late: a
macro clock pin loads 25 fF, as much as fifty register clock pins, and
dragged its leaf down. Each pin now gets a buffer of its own before the tree
is built, which the tree builder balances with the registers (the macros then
arrived 1 to 33 ps after the register mean). To clock them about 20 ps early,
which helps the 50 ps of hold at the macro inputs, each macro buffer's input
moves up the tree. Moved freely, the wires to the macros loaded nets high in
the tree and made 392 statistics registers 32 ps late:

.. list-table::
   :header-rows: 1

   * - Macro buffers
     - clk_rx sinks at SS, earliest / latest (ps)
     - clk_rx skew at SS
     - Clock report
   * - balanced by the tree
     - 244.7 / 257.5 (registers)
     - 13 ps
     - not run
   * - moved up freely
     - 207.1 / 289.6
     - 82.6 ps
     - FAIL (skew)
   * - moved only where the latest register stays within 2 ps
     - 220.0 / 266.7
     - 52.1 ps
     - PASS

The scan_clk trees arrived at 238.4, 215.7 and 187.8 ps (means behind the
clk_rx, clk_core and pclk muxes) before balancing, and 234.5, 247.8 and
237.2 ps after five buffers ahead of the clk_core and pclk muxes. The
functional insertion is unchanged by them.

Timing
------

Setup and hold after repair, worst slack in ps by path group (TNS in ps and
failing endpoints where negative):

.. list-table::
   :header-rows: 1

   * - Group
     - Setup SS
     - Setup FF
     - Hold SS
     - Hold FF
   * - clk_rx
     - -334.6 (TNS -24,048, 344 endpoints)
     - 187.9
     - 12.8
     - 5.2
   * - clk_core
     - 154.0
     - 361.9
     - 30.1
     - 7.2
   * - pclk
     - 959.6
     - 1,449.8
     - 20.3
     - 5.1
   * - crossings (set_max_delay)
     - 57.9
     - 456.6
     -
     -
   * - scan_clk, shift and capture
     - 5,909
     - 6,586
     - 12.8
     - 5.2

Hold is met in all three modes at both corners with 3,260 hold buffers,
260.6 um2 or 3.1 % of the standard-cell area (the budget is 10 %). SLVT cells
are 8.6 % of 57,355 cells.

clk_rx misses the target of -47 ps set for this stage by far. The failing endpoints
all lie behind the channel context's drain and admission logic and the CRC
verdict:

.. code-block:: text

   worst ps  count  endpoints
   -334.6        3  u_rx_pipeline.u_writer.e3_items[*]
   -306.7        2  u_rx_pipeline.u_context.pick_chan[*]
   -305 to -261 20  u_context.hist_* admission state, u_writer.e3_target_move,
                    u_packer.e3_open_terminator and e3_open_take
   -170.2        9  u_rx_pipeline.u_context.owed_count[*]
    -94.5        8  u_rx_pipeline.u_crc.out_crc_ok[*]
    -81.8      256  u_rx_pipeline.u_context.owed[*]
    -54.6       26  u_rx_pipeline.u_crc.e3_quad[*]

These are RTL paths of 20 to 40 cells in one cycle, which the repair cannot
close. They went to the RTL owners path by path. The clock-tree work itself
costs the clk_rx paths nothing that matters here: skew within 52 ps, of which
the macros' deliberate advance is up to 35 ps.

Checks
------

The equivalence check proved the globally placed netlist
(``build/layout/4_global_place.v``, with scan stitched) equal to the RTL in
functional mode, with the 17 macros compared at their pins and the 4,875 tap
cells left out. The early sign-off run on ``4_global_place.def`` passed lock,
placement taps, sdc, constrained and exceptions (36 exceptions, 68,598 timed
endpoints).

The clock report was seen to fail: on a placed database without trees it
reported insertion over 6 ns and exited 1, and on the freely moved macros
above it failed on skew.

Not checked
-----------

Nothing here is routed or extracted. The stage prints the clock report but
does not stop on it, so the report must be run on its own where it has to
gate (``CLOCK_DB=build/layout/5_cts.odb`` with ``scripts/clock_report.tcl``).
The clock nets are estimated on M5 while the layout settings allow the router
M4 to M7 for them.
