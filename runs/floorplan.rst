Floorplan and power grid
========================

The floorplan is built by ``flow/floorplan.tcl`` from the synthesized
netlist, with its settings in ``flow/floorplan.cfg``. This record gives the
outline, macro and pin placement and the power grid of the first full
netlist (48,810 cells, FIFO_DEPTH 64), and the one grid change that the run
decided.

Outline
-------

The core is solved from the netlist so that cells, taps and macros fill 48%
of it, with a width of 1.5 times the height. Taps are estimated before they
exist (one every 50 um in a row, plus the end caps of cut rows), and both
sides are rounded to 2.16 um, which is 8 rows and 45 M4 tracks. Macros that
stand flush with a core edge then sit on rows and put their M4 pins on
tracks. The core margin is 2.16 um on every side.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Standard cells (synthesis)
     - 7,032.3 um2
   * - Macros (9 + 8)
     - 4,353.9 um2
   * - Taps and end caps (4,982)
     - 145.3 um2
   * - Core
     - 190.08 x 125.28 um (23,813 um2), aspect 1.52
   * - Die
     - 194.40 x 129.60 um
   * - Utilization at the floorplan
     - 48.4 %

Macros
------

Data enters at the west edge and leaves at the east edge, so the western
half (x < 97.2 um) holds no macro and is left to the decoder, the CRC engine
and the packer. The nine FIFO macros stand in five columns from the middle
eastwards, five in the row flush with the south edge and four stacked on
them. Each column is a 7 um pin channel followed by its macros in R0, so
every macro's pins face the channel on its west side. A column serves two
macros, which is 256 write staging and read capture flops (93 um2 as SDFH)
and room for five hold buffers on each of their 270 inputs (98 um2). That
fills about 70% of the rows left in a 7 um channel after the 1.08 um
keep-out on both sides. If a smaller netlist shrinks the outline, the
channels and the east band shrink together down to 4 um, and the floorplan
stops below that.

The eight context and statistics macros stand in one row flush with the
north edge, from the middle to the east edge. They come in pairs, the
westmost pair being the context tables since the decoder reads them. In
each pair the west macro is mirrored (MY) and the east one is R0, so both
face a shared channel. The pairs abut back to back, which leaves the
channel width at (95.04 - 8 x 8.36) / 4 = 7.02 um.

.. list-table::
   :header-rows: 1

   * - Group
     - Macros
     - Orientation
     - x (um)
     - y (um)
   * - FIFO, south row
     - ``g_macro[0..4]``
     - R0
     - 104.17 to 165.51, pitch 15.34
     - 2.16
   * - FIFO, second row
     - ``g_macro[5..8]``
     - R0
     - 104.17 to 150.17
     - 30.19
   * - Context pair
     - ``u_context.g_macro[0..1]``
     - MY, R0
     - 97.28, 112.66
     - 93.84
   * - Statistics pairs
     - ``g_counter[0..2].g_half[0..1]``
     - MY, R0
     - 121.02 to 183.88
     - 93.84

Every macro has a keep-out of 1.08 um, made by cutting the rows back from
its edges. The east band beside the FIFO is 18.4 um wide and takes the
egress registers. The rows between the two macro groups (y from 58.2 to
92.8 um) take the context and statistics pipelines.

Pins and clock muxes
--------------------

Pins are placed one by one in bus order, at an even spread along their
edge, alternating M4 and M6 on the west and east edges and on M5 on the
north and south edges.

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Span
   * - ``rx_*``, ``rst_rx_n``
     - west
     - full height, word by word with its ``rx_ctrl`` bit
   * - ``eg_*``, ``eg_credit``, ``rst_core_n``
     - east
     - south edge up to the table row, segment by segment
   * - ``apb_*``, ``rst_apb_n``, ``fc_high_water``
     - north
     - the 21 um just west of the table row
   * - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - north
     - the rest of the western half
   * - ``clk_rx``, ``clk_core``, ``pclk``, ``scan_clk``
     - south
     - 3.84 um just west of the middle, 0.96 um apart

The cells of ``u_clk_rx_mux``, ``u_clk_core_mux`` and ``u_pclk_mux`` are
fixed in rows 1, 3 and 5 beside the clock pins, so each tree starts within
a few microns of its pin.

M7 channels for the top
-----------------------

One third of the M7 tracks over the die (1,013 of 3,037) are obstructed for
the full die height from x = 118.34 to 183.17 um, over the east half. The
band starts at 11/18 of the core width, the place of 110 um in the first
180 um estimate. Neither the router nor the grid uses M7 there.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Width (um)
     - Pitch (um)
     - Use
   * - M1, M2
     - 0.018
     - rows
     - rails and followers
   * - M5
     - 0.216
     - 5.4
     - over the core and the macros, picks up the macros' M4 bars
   * - M6
     - 0.544
     - 5.4
     - over the core and the macros
   * - M7
     - 0.544
     - 10.8
     - 11 pairs west and 1 pair east of the channels, the supply pins

The M6 to M7 vias use a cut pitch of 78 nm, so the cuts keep the 45 nm
spacing of the kit's deck.

We started from the kit's usual widths (0.12 um on M5 and 0.288 um on M6).
Under the M7 channels the macros and cells are fed sideways on M6 from up
to 32 um away, and the generator also dropped 101 M2 to M5 vias beside the macro
edges of one FIFO and one table channel (PDN-0195). The static drop was estimated on the
detail-placed design at the typical corner, with 0.2 activity on every net,
each macro near 1.5 mW (a run-time copy of its Liberty scaled to that), and
the M7 straps as the source.

.. list-table::
   :header-rows: 1

   * - Grid
     - Vias dropped
     - Worst drop, VDD / VSS
     - 99.9th percentile, VDD / VSS
   * - M5 0.12, M6 0.288
     - 101
     - 24.3 / 25.3 mV
     - 21.7 / 22.4 mV
   * - M5 0.216, M6 0.544
     - 0
     - 17.8 / 15.5 mV
     - 14.6 / 12.5 mV

The worst figures leave out the clock muxes and clock gates, which drive
whole untreed clock nets before the clock tree and read up to 32 mV. The
wider grid meets the 3% limit (21 mV) with 2.5% in this estimate, at the
cost of 9% of the M5 tracks and 22% of the M6 tracks. The drop that counts
is the one that sign-off measures on the routed design with the workload's
activity, which has not been run yet.

Checks
------

``scripts/check_floorplan.py`` passes on the global-placement DEF and on
the detail-placement DEF. It was seen to fail on a copy of the
global-placement DEF with ``g_macro[4]`` moved to x = 60 um::

  macro u_fifo_mem.g_macro[4].u_sram.g_64x64.u_macro stands in the western half
  a row at y 2.430 enters the keep-out of u_fifo_mem.g_macro[4].u_sram.g_64x64.u_macro
  the clock pins are not west of the FIFO macros
  check_floorplan: FAIL (3 faults)

and on a DEF path that does not exist (``cannot read the inputs``). The
early sign-off run on the global-placement DEF passed its taps, lock, SDC,
exception and constraint items (SIGNOFF PARTIAL, the best an early run
gives).
