Own checks and hand-off read-back on ilkn_rx_fifo32
===================================================

The own checks and ``make handoff`` were written for ``ilkn_rx``, and some
of them took its name, its register files or its settings for granted. They
now run on the 32-entry derivative through its own makefile,

.. code-block:: text

   make -f fifo32/fifo32.mk TARGET

which gives them ``TOP=ilkn_rx_fifo32``, ``BUILD=build/fifo32``, the
settings ``flow/fifo32.cfg`` and the register files named there. For
``ilkn_rx`` every check gives the same lines as before.

What assumed ilkn_rx
--------------------

.. list-table::
   :header-rows: 1

   * - File
     - Assumption
     - Now
   * - ``scripts/check_floorplan.py``
     - 9 x ``fakeregfile_64x64`` and 8 x ``fakeregfile_128x64``, their
       LEFs, and FIFO rows of five and four
     - the masters and LEFs come from ``fifo_master`` and ``table_master``,
       the FIFO count is the sum of ``fifo_row_sizes``, and the settings
       must split it into two rows as evenly as they can, the longer row
       on the south edge
   * - ``scripts/scan_shift.py``, ``scripts/reset_xcheck.py`` and their
       testbenches
     - the testbenches instantiated module ``ilkn_rx``
     - the scripts take ``--top`` from make's ``TOP``, check that the
       netlist or RTL has that module, and name it to the testbench in a
       one-line source (``DUT_MODULE``) listed just before it
   * - ``fifo32/fifo32.mk``
     - the RTL half of ``reset-xcheck`` read whatever copy was in
       ``build/fifo32/src``
     - ``reset-xcheck`` depends on ``build/fifo32/src/applied``, so a patch
       of ``rtl/`` reaches the derivative's copy
   * - ``Makefile``, ``clock-report``
     - the session read ``flow/floorplan.cfg`` and so the Liberty of
       ``fakeregfile_64x64``
     - the target passes ``LAYOUT_SETTINGS``, and the report fails on any
       macro without a Liberty view
   * - ``Makefile``, ``own-checks``
     - the inner make call read ``Makefile`` alone, so it checked
       ``ilkn_rx``
     - it calls the makefile that make was given
   * - ``tests/faults/old_outline.patch``
     - it edits ``flow/floorplan.cfg``
     - the derivative's fault uses ``tests/faults/old_outline_fifo32.patch``,
       which gives ``flow/fifo32.cfg`` the outline of ``ilkn_rx``
   * - ``flow/flow.mk``, ``flow/route.mk``
     - the layout pictures went to ``runs/``, over those of ``ilkn_rx``
     - they go to ``PICTURES``, ``runs/fifo32`` for the derivative

The hand-off scripts, the route checks (hold-buffer area, SLVT share, M7
reservation) and the pin order take every name from the DEF, the LEF or
make, and needed no change. The trial placement in MX stands 0.27 um above
the common grid, as for ``ilkn_rx``. That offset holds for both outlines,
because 128.25 um and 123.93 um leave the same remainder (0.042 um) on the
0.048 um M4 pitch. ``FAULT_SINK`` of ``tests/faults/faults.mk`` names a
flop of egress that both netlists have, and can now be set from the
command line.

The clock report had a silent gap
---------------------------------

Run on the derivative with ``ilkn_rx``'s settings, as the old target did,
the clock report read the Liberty of the wrong FIFO macro. The 13
``fakeregfile_32x46`` instances kept their pins but lost their timing, their
13 ``rclk`` sinks dropped out of the clk_core and scan_clk rows, and the
report still said PASS. The check now counts the macros without a Liberty
cell and fails on them.

Builds and commands
-------------------

Everything ran in a scratch worktree on ef2cde0 with the changes above
uncommitted, at most four threads a tool. The derivative's layout is that
of the main checkout's build of 25 December, copied with its dates:
global placement (8,733 scan flops in 16 chains), detailed placement and the
routed layout (57,260 cells and macros, 8,799 clock sinks). Release 1.0's
routed layout, views and synthesis were copied the same way. No layout
stage was run again, and every target had ``-o`` on its built inputs:

.. code-block:: text

   make -f fifo32/fifo32.mk -o build/fifo32/layout/4_global_place.def check-floorplan
   make -f fifo32/fifo32.mk -o build/fifo32/layout/4_global_place.v -o build/fifo32/layout/scan_chains.txt \
        scan-shift reset-xcheck CHECK_NETLIST=build/fifo32/layout/4_global_place.v
   make -f fifo32/fifo32.mk -o build/fifo32/layout/8_route.odb -o build/fifo32/layout/final.def \
        -o build/fifo32/layout/final.v -o build/fifo32/layout/scan_chains.txt own-checks
   make -f fifo32/fifo32.mk -o build/fifo32/layout/8_route.odb -o build/fifo32/layout/final.def handoff
   signoff run signoff/ilkn_rx_fifo32.toml --only faults -j 4 --out build/fifo32/signoff/faults

and for ``ilkn_rx`` the same targets through ``Makefile``, with
``signoff/ilkn_rx.toml``.

Results on the derivative
-------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Good build
     - Bad input
     - Failing line
   * - ``check-floorplan``
     - PASS, die 185.895 x 123.930 um (1.5000), core 1.5020, 47.82 % at
       the floorplan, 33.4 % of M7 reserved, 13 + 8 macros
     - ``old_outline``: ``tests/faults/old_outline_fifo32.patch``
     - ``die (0.0, 0.0, 185.895, 123.93) is not the fixed outline (0.0,
       0.0, 192.375, 128.25)``
   * - ``check-floorplan``
     - as above
     - settings with ``fifo_row_sizes 6 7``
     - ``FIFO rows of [7, 6], not [6, 7]`` and ``settings plan FIFO rows of
       [6, 7], not [7, 6]``
   * - ``scan-shift``
     - PASS on the placed and on the routed netlist, 16 chains
     - SI of flop 100 of chain 5 tied to 1'b0 (``scan_input_tied``)
     - ``chain 5: broken after ... (99 flops)``
   * - ``scan-shift``
     - as above
     - SE of the same flop tied to 1'b0 (``scan_enable_tied``)
     - ``chain 5: follows no scan input, expected after 594 not inverted``
   * - ``scan-shift``, ``reset-xcheck``
     - as above
     - ``--top ilkn_rx`` on the derivative's netlist and RTL
     - ``... has no module ilkn_rx``
   * - ``reset-xcheck``, netlist
     - PASS
     - RESETN of ``u_rx_reset_sync.release_first$_DFF_PN0_`` tied to 1'b1
       (``reset_sync_clear_tied``)
     - ``reset xcheck (netlist): FAIL``, ``eg_valid: 1 of 1 bits unknown``
       and five more
   * - ``reset-xcheck``, RTL
     - PASS, on ``build/fifo32/src/rtl``
     - ``apb_pready_no_reset`` on ``rtl/``, copied and patched again by the
       target
     - ``reset xcheck (RTL): FAIL``, ``apb_pready: 1 of 1 bits unknown``
   * - ``clock-report``
     - PASS, 8,799 sinks in each mode, clk_core skew 39.5 ps at SS
     - the session without ``LAYOUT_SETTINGS``, as the old target ran it
       (on the detailed placement)
     - ``13 macros without a Liberty view, first
       u_fifo_mem.g_macro\[0\].u_sram.g_32x46.u_macro``
   * - ``clock-report``
     - as above
     - ``clock_sink_far``, ``clock_buffer_removed``
     - ``func clk_core ss: skew 164.6 ps over 80 ps``; ``func: 50 of 8799
       sinks reached by no clock``
   * - ``hold-buffer-area``
     - PASS, 5.79 %
     - ``hold_buffers_repeated``
     - ``19.74 % (at most 10.0 %)``
   * - ``vt-share``
     - PASS, SLVT 7.75 %
     - ``slvt_buffers``
     - ``vt_share: SLVT 38.35 % of cells (at most 28.00 %)``
   * - ``m7-reservation``
     - PASS, 969 of 969 band tracks free, 44.20 % free over the die
     - ``m7_wires_in_band``, ``m7_band_narrow``
     - ``49 tracks inside the reserved channels carry block metal``;
       ``the reserved channels hold 485 of 2905 tracks``
   * - ``handoff``
     - PASS: three flat sessions, Liberty and abstract, GDS, netlist and
       SPEF, abstract band, R0 and MX in the trivial top
     - not run on a bad input (no hand-off script changed)
     -

Every view names the cell ``ilkn_rx_fifo32``: the GDS top cell, the LEF
macro, the Liberty library and cell of each corner, the netlist module, the
``*DESIGN`` of each SPEF, ``current_design`` of the three SDCs and the
header of both pin order files. No view holds the word ``ilkn_rx`` alone.
The sign-off faults ended ``PASS faults 11 of 11 items passed, 226 s``.

Results on ilkn_rx
------------------

On release 1.0's routed layout the floorplan check printed the same lines
as before (``check_floorplan: PASS (0 faults)``, 47.94 %). The scan shift
wrote the same stimulus and observed bits, and both halves of the reset
check the same log lines. The clock report table is identical to the last
one in the main build (8,808 sinks, PASS). The route checks gave 5.55 %,
5.35 % and 1002 of 1002 band tracks free, and ``make handoff`` gave the
same result lines and the same pin order files as the main build's last
read-back. ``signoff run signoff/ilkn_rx.toml --only faults -j 4`` ended
``PASS faults 11 of 11 items passed, 209 s``, and the faults of release
1.1's ECO layout (``signoff/ilkn_rx_eco1.toml``) ended ``PASS faults 10 of
10 items passed, 206 s``.

A comment in both testbenches and one expression of the floorplan check
were tidied after the fault runs. The floorplan, scan and reset checks
were run again on both blocks after that and passed with the same lines.

Second and third layouts
------------------------

The second layout (settings of commit 689af1c, M6 straps of 1.088 um) and
the third (settings of commit 849fbe4, M6 straps of 0.544 um at a pitch of
2.7 um) were checked in the main build on 25 December with

.. code-block:: text

   make -f fifo32/fifo32.mk -k own-checks
   make -f fifo32/fifo32.mk handoff

and every check passed on both. No check or script changed since the runs
above.

.. list-table::
   :header-rows: 1

   * - Check
     - First layout
     - Second layout
     - Third layout
   * - clock report at SS, insertion / skew: clk_rx, clk_core, scan_clk
     - 314.9 / 46.5, 263.2 / 39.5, 301.6 / 51.2 ps
     - 314.9 / 46.5, 264.1 / 39.7, 301.1 / 51.1 ps
     - 315.3 / 46.8, 263.1 / 39.5, 301.8 / 51.5 ps
   * - hold buffers
     - 5.79 %
     - 5.58 % (5,417, 462.5 of 8,286.7 um2)
     - 5.19 % (5,045, 428.3 of 8,250.0 um2)
   * - SLVT share
     - 7.75 %
     - 3.57 % (2,032 of 56,922 cells)
     - 4.60 % (2,598 of 56,515 cells)
   * - M7 band
     - 969 of 969 tracks free
     - 969 of 969, 44.34 % free over the die
     - 969 of 969, 44.89 % free over the die
   * - scan shift, reset check
     - PASS
     - PASS, 8,733 scan flops in 16 chains
     - PASS, 8,733 scan flops in 16 chains
   * - hand-off read-back
     - PASS
     - PASS
     - PASS (58,228 nets in each SPEF, R0 and MX routed clean)

Only the power grid changed between the three layouts, and the clock
trees came out within a picosecond of each other. The share of SLVT cells
and of hold buffers moves by a few points between routes of the same
logic, and the cause was not traced.

Not done
--------

* In the runs above, the whole sign-off of the derivative was not run, only
  its faults (record "Release 1.2" has the whole runs).
* ``make -f fifo32/fifo32.mk signoff`` still calls its inner steps through
  ``Makefile`` and runs release 1.1's ECO after them, so it does not sign
  off the derivative.
* The known-miss target reads ``design.json`` and stays a check of
  release 1.0.
* The outline picture was drawn for the derivative into the build folder
  only, and ``runs/fifo32`` was not made.
