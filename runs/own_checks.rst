Own checks on bad inputs
========================

Each own check of the routed block was run once on a good build and once on
a copy of that build with one planted fault, and each must fail on the
fault. The good build is the signed-off layout of the old outline (55,242
cells, 8,808 clock sinks, 16 scan chains), whose clock, hold, threshold and
M7 figures equal those of the third whole sign-off run. Its files and every
damaged copy were kept in ``/var/cache/ilkn_rx/h_faults_m3``, one build
folder for each fault.

Every check ran through its own make target from the checkout root, with
``BUILD`` pointing at the copy and ``-o`` on the built input, so that make
used the copy as it was and remade nothing:

.. code-block:: text

   make BUILD=bad_clock/build -o bad_clock/build/layout/8_route.odb clock-report
   make BUILD=bad_hold/build -o bad_hold/build/layout/8_route.odb hold-buffer-area
   make BUILD=bad_vt/build -o bad_vt/build/layout/final.def vt-share
   make BUILD=bad_m7_wires/build -o bad_m7_wires/build/layout/final.def m7-reservation
   make BUILD=bad_scan_si/build CHECK_NETLIST=bad_scan_si/build/layout/final.v \
     -o bad_scan_si/build/layout/final.v -o bad_scan_si/build/layout/scan_chains.txt scan-shift
   make BUILD=bad_reset_netlist/build CHECK_NETLIST=bad_reset_netlist/build/layout/final.v \
     -o bad_reset_netlist/build/layout/final.v reset-xcheck

The floorplan check was run on the global-placement DEF of the previous
outline (190.08 x 129.60 um), against the settings of the fixed 1.5:1
outline, and on the global-placement DEF of the fixed outline:

.. code-block:: text

   python3 scripts/check_floorplan.py --def OLD/layout/4_global_place.def --config flow/floorplan.cfg
   make check-floorplan

Results
-------

The exit status is that of the check itself, then that of make. A fault
name means that the same fault is also a ``[[fault]]`` of the sign-off
configuration.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Failing line
     - Exit
     - Good build
     - Sign-off fault
   * - ``make check-floorplan``
     - global-placement DEF of the previous outline
     - ``die aspect 1.4667, not 1.5``, ``core aspect 1.4828, not 1.5``, the
       die and the rows against the fixed outline, then
       ``check_floorplan: FAIL (4 faults)``
     - 1
     - PASS on the fixed outline, die aspect 1.5000, core 1.5020, 47.94 %
     - ``old_outline`` (the settings patched back to the previous die, so
       that the placed DEF no longer matches them)
   * - ``make clock-report``
     - ``bad_clock``: sink ``u_egress.open_map[147]$_SDFF_PP0_`` moved from
       (164.4, 47.3) um to (0, 129.3) um
     - ``func clk_core ss: skew 156.7 ps over 80 ps`` (12 limits missed)
     - 1, 2
     - PASS, clk_core skew 28.0 ps at SS
     - ``clock_sink_far``
   * - ``make clock-report``
     - ``bad_clock_buffer``: leaf buffer ``clkbuf_leaf_0__009887_`` deleted,
       54 sinks on an undriven net
     - ``func: 54 of 8808 sinks reached by no clock, first
       u_egress.open_map[144]$_SDFF_PP0_/CLK`` (passed before the fix below)
     - 1, 2
     - PASS, 8,808 sinks in every mode
     - ``clock_buffer_removed``
   * - ``make hold-buffer-area``
     - ``bad_hold``: each of the 3,715 hold buffers repeated three times
       (11,145 unconnected copies)
     - ``hold_buffer_area: 14860 hold buffers, 1324.0 um2 of 9153.4 um2
       standard-cell area, 14.46 % (at most 10.0 %)``, then
       ``hold_buffer_area: FAIL``
     - 1, 2
     - PASS, 4.06 %
     - ``hold_buffers_repeated``
   * - ``make vt-share``
     - ``bad_vt``: the 16,344 RVT buffers and inverters made SLVT
     - ``vt_share: SLVT 33.29 % of cells (at most 28.00 %)``, then
       ``vt_share: FAIL``
     - 1, 2
     - PASS, 3.70 %
     - ``slvt_buffers``
   * - ``make m7-reservation``
     - ``bad_m7_wires``: 40 signal wires on M7, 43.2 um long, inside the
       reserved band
     - ``m7_reservation: FAIL: 49 tracks inside the reserved channels carry
       block metal, the first at x 115.664 um`` (passed before the fix)
     - 1, 2
     - PASS, 990 of 990 band tracks free
     - ``m7_wires_in_band``
   * - ``make m7-reservation``
     - ``bad_m7_narrow``: M7 blockage cut from x 115.648 to 179.008 um to
       x 115.648 to 147.328 um
     - ``m7_reservation: FAIL: the reserved channels hold 495 of 2970 tracks,
       under 33.33 %`` (passed before the fix)
     - 1, 2
     - PASS
     - ``m7_band_narrow``
   * - ``make m7-reservation``
     - ``bad_m7_open``: M7 blockage removed
     - ``m7_reservation: FAIL: no M7 blockage reserves a channel`` (passed
       before the fix)
     - 1, 2
     - PASS
     - no
   * - ``make m7-reservation``
     - ``bad_m7_short``: M7 blockage ends at y 100.0 um
     - ``m7_reservation: FAIL: channel x 115.648 to 179.008 um spans y 0.000
       to 100.000 um, not the die height 0.000 to 129.600 um`` (passed
       before the fix)
     - 1, 2
     - PASS
     - no
   * - ``make scan-shift``
     - ``bad_scan_si``: SI of ``u_rx_pipeline.u_packer.window_data[1093]$_DFFE_PP_``
       (chain 5, flop 300) tied to 1'b0
     - ``chain 5: broken after u_rx_pipeline.u_packer.window_data[1510]$_DFFE_PP_
       (299 flops)`` under ``scan shift: FAIL (3 faults)``
     - 1, 2
     - PASS, 16 chains
     - ``scan_input_tied``
   * - ``make scan-shift``
     - ``bad_scan_se``: SE of the same flop tied to 1'b0
     - ``chain 5: follows no scan input, expected after 595 inverted``
     - 1, 2
     - PASS
     - ``scan_enable_tied``
   * - ``make reset-xcheck``, netlist
     - ``bad_reset_netlist``: RESETN of ``u_rx_reset_sync.release_first$_DFF_PN0_``
       tied to 1'b1
     - ``reset xcheck (netlist): FAIL``, then ``eg_valid: 1 of 1 bits
       unknown`` and five more control outputs
     - 1, 2
     - PASS
     - ``reset_sync_clear_tied``
   * - ``make reset-xcheck``, RTL
     - ``rtl/apb_regs.sv`` without the reset of ``pready_reg``, in a scratch
       checkout
     - ``reset xcheck (RTL): FAIL``, then ``apb_pready: 1 of 1 bits unknown``
     - 1, 2
     - PASS
     - ``apb_pready_no_reset``

The scan input fault is caught twice, by the chain trace and by the
simulation. The scan enable fault leaves the netlist's chain intact, so
only the simulation catches it, which shows that both halves of the check
work.

Two checks passed bad inputs
----------------------------

The clock report skipped a sink that no clock reaches. With a leaf buffer
deleted, its 54 sinks had no arrival in any scene, so they simply dropped
out of the table (853 clk_core sinks instead of 907) and the report said
PASS. The report now lists every sink that no clock reaches in a mode and
fails on it. On this design every one of the 8,808 sinks is reached in
each mode (the clk_rx, clk_core and pclk sinks in func, all of them through
scan_clk in shift and capture). The same change fills the worst-pin column
of the scan_clk rows at SS, which stayed empty because the pin was looked up
by string, and the greatest arrival can come back from the maximum as
314.5 while the list holds 314.500. It is now looked up by value. The stage that builds the tree sources the same
script and only prints its verdict, so the tree stage is not stopped by it.

The M7 reservation check only asked for one third of the M7 tracks free
over the whole die. The block leaves 44 % free, so the check still passed
with 40 signal wires inside the band, with the band cut to half its width,
and with no band at all. The specification asks for full-height channels
that hold one third of the tracks and carry no metal of the block. The
check now fails when there is no M7 blockage, when a channel does not span
the die height, when the channels hold fewer than one third of the tracks,
or when any track inside them is blocked by metal of the block.

.. list-table::
   :header-rows: 1

   * - Input
     - Before the fix
     - After the fix
   * - good build, clock report
     - PASS
     - PASS
   * - leaf clock buffer deleted
     - PASS, exit 0
     - FAIL, 54 of 8808 sinks reached by no clock
   * - good build, M7 reservation
     - PASS
     - PASS
   * - 40 M7 wires in the band
     - PASS, 42.36 % free, 941 of 990 band tracks free
     - FAIL, 49 band tracks carry block metal
   * - band cut to half width
     - PASS, 44.01 % free
     - FAIL, 495 of 2970 tracks reserved
   * - no M7 blockage
     - PASS
     - FAIL, no M7 blockage
   * - band ends at y 100.0 um
     - PASS
     - FAIL, not the die height

Sign-off faults
---------------

Ten of these faults are ``[[fault]]`` entries of the sign-off
configuration, named as in the table. Each plants its fault in the
sign-off command's copy of the project and build, with a script from
``tests/faults/``, and runs the same make target with ``-o`` on the damaged
file. The two clock faults and the hold fault damage the routed database
through ``tests/faults/faults.mk``, which calls the router. Both clock
faults start from the sink ``u_egress.open_map[147]$_SDFF_PP0_``, and the
deleted buffer is whichever buffer drives that sink's clock pin, so neither
depends on names that clock tree synthesis gives. The scan faults pick the
100th flop of chain 5 from the chain report.

``signoff run signoff/ilkn_rx.toml --only faults -j 4`` in a scratch
checkout, on a copy of the good build, ended ``PASS faults 10 of 10 items
passed, 86 s`` (87 s wall time). The clean copy is checked once for each of
the six distinct commands, and every clean run passed.

Not done
--------

* The floorplan check was not exercised.
* The sign-off faults ran on the old outline's build, not on the fresh
  build of ``make signoff`` with the new outline, and the whole sign-off
  was not run.
* The hold-buffer check finds the buffers by name (``hold<N>``). A hold
  buffer named otherwise would not be counted, and this was not probed.
* The repeated hold buffers and the M7 wires of the faults are not
  connected or legal. Only their area and their metal matter to the checks.
