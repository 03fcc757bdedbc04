Release 1.2: ilkn_rx_fifo32
===========================

Release 1.2 adds a second hard block, ``ilkn_rx_fifo32``: release 1.1's
function with a 32-entry commit FIFO in thirteen ``fakeregfile_32x46``
macros (21 macros in all) on its own 185.895 x 123.93 um outline. It is
built by the block's own rules and scripts from release 1.1's patched
sources with the derivative's patch on top (``make -f fifo32/fifo32.mk``),
and signed off on its own configuration, ``signoff/ilkn_rx_fifo32.toml``,
which includes its locked limits. Releases 1.0 and 1.1 of ``ilkn_rx`` stay
as they were.

Sign-off
--------

The first whole run of the derivative's configuration, ``signoff run
signoff/ilkn_rx_fifo32.toml --record`` on commit 2c010cb (the first layout,
with release 1.1's grid), took 59 minutes beside CI and a second layout and
failed one check, static IR drop:

.. code-block:: text

   PASS  size         2 of 2 items passed, 70 s
   PASS  placement    4 of 4 items passed, 76 s
   PASS  structure    7 of 7 items passed, 82 s
   PASS  design       14 of 14 items passed, 136 s
   PASS  equiv        6 of 6 items passed, 394 s
   PASS  lvs          7 of 7 items passed, 622 s
   PASS  crossings    12 of 12 items passed, 1101 s
   PASS  rtl          7 of 7 items passed, 1540 s
   PASS  grid         7 of 7 items passed, 1663 s
   PASS  electrical   19 of 19 items passed, 1702 s
   PASS  slack        69 of 69 items passed, 1708 s
   PASS  coverage     3 of 3 items passed, 1998 s
   PASS  power        5 of 5 items passed, 2282 s
   PASS  routing      6 of 6 items passed, 2298 s
   PASS  bench        18 of 18 items passed, 2470 s
   PASS  drc          3 of 3 items passed, 2483 s
   FAIL  ir           0 of 2 items passed, 2504 s
           fail drop/VDD: 3.9911 % (at most 3), 27.9 mV at macro_clock_buffer_147885 (145.584, 17.55)
           fail drop/VSS: 3.0889 % (at most 3), 21.6 mV at u_fifo_mem.g_macro[4].u_sram.g_32x46.u_macro (150.082, 9.936)
   PASS  gatesim      24 of 24 items passed, 2529 s
   PASS  mutants      2 of 2 items passed, 2723 s
   PASS  clocks       21 of 21 items passed, 3358 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       11 of 11 items passed, 194 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL ilkn_rx_fifo32 (not signed off): 28 passed; failed: ir; not applicable: frozen, antenna, rebuilt, levels, record

Its cause and the grid that mends it
on that layout (M6 straps of 1.088 um: 2.40% and 1.84% by sign-off's own IR
script) are in the record "Derivative ilkn_rx_fifo32: floorplan and
layout", section "Static IR drop". The derivative's settings take the
wider straps from commit 689af1c, and the second layout with them was
built from the floorplan on. It routed with no DRC marker (router's own
timing +13.4 ps setup at SS, +3.5 ps hold at FF), and sign-off's slack,
power and IR checks passed on it:

.. code-block:: text

   signoff run signoff/ilkn_rx_fifo32.toml --only power,ir,slack -j 10
   PASS  slack        69 of 69 items passed, 367 s
   PASS  power        5 of 5 items passed, 972 s
   PASS  ir           2 of 2 items passed, 1187 s
           drop/VDD 2.5067 % (at most 3), 17.5 mV at macro_clock_buffer_167887 (157.626, 17.55)
           drop/VSS 2.0163 % (at most 3), 14.1 mV at u_fifo_mem.g_macro[4].u_sram.g_32x46.u_macro (150.082, 9.936)
   figures: power_mw=55.407 period_ns=0.9412 setup_slack_ns=0.028658 hold_slack_ns=0.003029

Setup is +28.7 ps at SS and hold +3.0 ps at FF in every mode, 1.7 ps
less hold than the first layout. Sign-off's own IR script with the first
layout's power map had estimated 2.50% and 2.01% on it.

The second layout's whole run (``--record``, files of commit 5b6a092, 60
minutes) then failed DRC on the wide straps, and passed everything else:

.. code-block:: text

   PASS  slack        69 of 69 items passed, 1090 s
   FAIL  drc          3 of 4 items passed, 1598 s
           fail rule/M6.W.2: 45 of 'Max. vertical width of M6 : 640nm' at (92.10, 29.67) in ilkn_rx_fifo32, ...
   PASS  ir           2 of 2 items passed, 2068 s
   PASS  clocks       21 of 21 items passed, 3273 s
   PASS  faults       11 of 11 items passed, 244 s
   SIGNOFF FAIL ilkn_rx_fifo32 (not signed off): 28 passed; failed: drc; not applicable: frozen, antenna, rebuilt, levels, record

The deck allows M6 at most 0.64 um wide. The settings of commit 849fbe4
keep the straps at 0.544 um and halve their pitch to 2.7 um, which by
sign-off's own IR script on the second layout gives 2.57% on VDD and
1.87% on VSS (record "Derivative ilkn_rx_fifo32: floorplan and layout",
section "Second layout"). The third layout was built with them from the
floorplan on. Its figures replace the second layout's in
``runs/signoff.csv``, which that run had written and which were not kept.

On the third layout, ``signoff run signoff/ilkn_rx_fifo32.toml --only
slack,routing,placement --record`` (files of e79afa3) passed and wrote its
seven figures to ``runs/signoff.csv``: +16.8 ps of setup at SS, +4.0 ps of
hold at FF, 8,250.0 um2 of cells, 484,028 um of wire. ``signoff run
signoff/ilkn_rx_fifo32.toml --release`` then took 48 minutes and failed
one check, the clock slew at TT, by 0.9 ps on 8 pins:

.. code-block:: text

   PASS  slack        69 of 69 items passed, 897 s
   PASS  drc          3 of 3 items passed, 1198 s
   PASS  power        5 of 5 items passed, 1968 s
   PASS  ir           2 of 2 items passed, 2142 s
           drop/VDD 2.57 %, drop/VSS 1.99 %
   FAIL  clocks       18 of 21 items passed, 2642 s
           fail slew/func/TT: 60.889 ps (at most 60), u_rx_pipeline.u_packer.window_data[1343]$_DFFE_PP_/CLK; 8 of 8736 pins over
           fail slew/shift/TT: 60.889 ps (at most 60), u_rx_pipeline.u_packer.window_data[1343]$_DFFE_PP_/CLK; 8 of 8736 pins over
           fail slew/capture/TT: 60.889 ps (at most 60), u_rx_pipeline.u_packer.window_data[1343]$_DFFE_PP_/CLK; 8 of 8736 pins over
   PASS  faults       11 of 11 items passed
   PASS  record       18 of 18 items passed, 0 s
   figures: ... power_mw=55.357 ...
   SIGNOFF FAIL ilkn_rx_fifo32 (not signed off): 29 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels

The same item read 57.7 ps on the second layout and 45.3 ps on
``ilkn_rx``, so the derivative's leaf nets in the packer's window were
already near the limit, and the third route tipped 8 of them over. The
worst pin hangs on leaf net ``clknet_leaf_12__009854_``, where one
``BUFx12f`` drives 64 clock pins of the window. The
own clock report reads 37.9 ps at TT there, because it times estimated
wires, and so it did not warn. The miss stands in ``signoff/pending`` with
its figure, and the derivative is not signed off. The fix is a stronger
driver or a smaller cluster for those leaves, by an ECO on the routed
layout, followed by another release run. It did not fit in the session.

Figures beside release 1.1
--------------------------

Release 1.1's figures are those of its record run (record "Release 1.1
sign-off run"), the derivative's those of its third layout's release run and own checks. The clock figures come
from ``make clock-report`` over every sink, and the hold-buffer, SLVT and
M7 figures from the own checks, on each block's routed layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ilkn_rx`` 1.1
     - ``ilkn_rx_fifo32``
   * - die
     - 192.375 x 128.25 um, 24,672 um2
     - 185.895 x 123.93 um, 23,038 um2
   * - core
     - 23,269.4 um2
     - 21,683.2 um2
   * - standard-cell area, placed cells
     - 8,331.5 um2, 57,743
     - 8,250.0 um2, 56,515
   * - macros
     - 17, 4,353.9 um2
     - 21, 3,575.0 um2
   * - registers
     - 8,760
     - 8,736
   * - hold buffers
     - 5,714, 458.5 um2 (5.50%)
     - 5,045, 428.3 um2 (5.19%)
   * - SLVT cells
     - 6.42%
     - 4.60%
   * - setup at SS, worst mode
     - +24.0 ps
     - +16.8 ps
   * - hold, worst mode and corner
     - +9.8 ps (FF, test modes)
     - +4.0 ps (FF, test modes)
   * - insertion delay at SS, clk_rx / clk_core / scan_clk
     - 301.3 / 274.3 / 305.7 ps
     - 315.3 / 263.1 / 301.8 ps
   * - skew at SS, clk_rx / clk_core / scan_clk
     - 31.4 / 39.4 / 46.2 ps
     - 46.8 / 39.5 / 51.5 ps
   * - static IR drop, worst rail
     - 2.69% (18.8 mV), estimate
     - 2.57% (18.0 mV), estimate
   * - power from the workload
     - 50.57 mW
     - 55.36 mW
   * - wire length, vias
     - 471,249 um, 773,153
     - 484,028 um, 782,682

The derivative saves 779 um2 of FIFO macros but almost no standard cells,
since only the FIFO's pointers depend on the depth: its core is 7% smaller
at the same utilization. Its power is 4.8 mW higher, because the 13 FIFO
macros count 6 mW more than the nine of ``ilkn_rx`` and the cells draw
about 1.2 mW less. The derivative's setup slack is 7 ps and its hold
slack in the test modes 6 ps lower than release 1.1's, within the spread
of 10 to 15 ps that we see between routes of the same logic.

Own checks and hand-off
-----------------------

``make -f fifo32/fifo32.mk own-checks`` and ``make -f fifo32/fifo32.mk
handoff`` ran on each of the derivative's three routed layouts, and every
check and read-back passed on each (record "Own checks and hand-off
read-back on ilkn_rx_fifo32"). On the third layout:

.. code-block:: text

   func     clk_rx    ss       7755     315.3   265.7    46.8  (insertion, mean, skew in ps)
   func     clk_core  ss        912     263.1   235.6    39.5
   shift    scan_clk  ss       8799     301.8   252.6    51.5
   hold_buffer_area: 5045 hold buffers, 428.3 um2 of 8250.0 um2 standard-cell area, 5.19 % (at most 10.0 %)
   vt_share: SLVT 4.60 % of cells (at most 28.00 %)
   m7_reservation: 969 of 969 tracks free inside the reserved channels, which hold 33.36 % of the tracks
   scan shift: PASS (8,733 flops, 16 chains)
   reset xcheck (netlist): PASS
   reset xcheck (RTL): PASS
   handoff_flat: PASS (SS, TT, FF)
   handoff_check: PASS
   gds_check: PASS
   netlist_check: PASS (58,228 nets in each SPEF)
   abstract_check: PASS
   handoff_mirror: PASS R0
   handoff_mirror: PASS MX

Every view names the cell ``ilkn_rx_fifo32`` (GDS top cell, LEF macro,
Liberty library and cell, netlist module, SPEF design, the three SDC files
and the two pin-order files), so one library can hold both blocks. The
Liberty arcs that matter to a top, against release 1.1's views, taking the
first entry of each rise table (smallest input slew and load):

.. list-table::
   :header-rows: 1

   * - Arc
     - ``ilkn_rx`` 1.1, SS / FF (ps)
     - ``ilkn_rx_fifo32``, SS / FF (ps)
   * - egress clock to output
     - 352.9 to 467.4 / 202.5 to 260.8
     - 332.1 to 467.4 / 191.2 to 260.9
   * - PCS input window, largest setup plus largest hold of each bus
     - 90.8 to 143.7 / 49.9 to 76.6
     - 87.3 to 110.2 / 51.2 to 56.4
   * - clock pin insertion
     - 169.1 to 218.8 / 110.1 to 141.6
     - 165.8 to 204.0 / 108.0 to 135.5
   * - minimum period
     - 762.4 to 932.4 / 422.4 to 544.0
     - 774.9 to 940.4 / 428.4 to 563.2

Both columns were read from the views in one pass with the definitions
above. The figures that this record gave for the first layout were read
another way, which was not kept, and are not comparable with these.

Both releases rebuilt
---------------------

The layout scripts were generalized for the derivative (commit 648ea5d):
the register-file masters now come from the layout settings, and the
settings file, build folder and top from make. That changed the content of
``flow/platform.tcl`` and of the detailed-route and view scripts, so every
layout stage of ``ilkn_rx`` from the floorplan on ran again. In a clone of
commit fdfbf1c, seeded with a copy of the working build (synthesis, the
ECO's synthesis and its netlist patch, whose inputs had not changed, were
not run again), ``make released-defs`` rebuilt release 1.0's layout from
the floorplan to the final DEF and release 1.1's ECO stage on it, and
compared both final DEFs with the digests of the released ones in
``runs/released_defs.sha256``:

.. code-block:: text

   sha256sum -c runs/released_defs.sha256
   build/layout/final.def: OK
   build/eco/layout/final.def: OK

It took 126 minutes beside the derivative's layout. The intermediate DEFs
of the floorplan and the clock tree, and the first pass of detailed routing
(27,803 markers), were also the same as the release build's. The commits
after fdfbf1c change no input of a layout stage of ``ilkn_rx`` (only make
rules for pictures and the own checks), so the result holds for the
release commit. Release 1.0's sign-off and own checks were then run again
in that build (section "make signoff"), and release 1.1's were not.

make signoff
------------

``make signoff`` builds and signs off release 1.0, release 1.1's ECO,
compares both final DEFs with the released ones, and then builds and signs
off the derivative, with the own checks after each. One clean-checkout run
takes about 213 minutes for the two releases (record "Release 1.1 sign-off
run", section "Clean-checkout make signoff") and about three hours more
for the derivative, more than a session holds beside the derivative's own
work. It was split as follows.

.. list-table::
   :header-rows: 1

   * - Part
     - What ran
     - Result
   * - release 1.0 and 1.1 layouts
     - every layout stage of release 1.0 from the floorplan, the ECO stage,
       ``make released-defs`` (clone of fdfbf1c, working build copied)
     - both final DEFs equal to the released ones
   * - release 1.0 sign-off and own checks
     - that clone moved to commit 5b6a092 (no layout input changed, so no
       stage ran again), ``make signoff-run``, ``make -k own-checks`` and
       ``make released-defs``, 65 minutes
     - SIGNOFF PASS, 30 checks, record 18 of 18 (setup +26.5 ps, hold
       +9.8 ps); every own check passed (clk_rx insertion 301.3 ps, skew
       31.4 ps, hold buffers 5.55%, SLVT 5.35%, 1,002 of 1,002 band
       tracks); both DEFs equal to the released ones
   * - release 1.1 sign-off and own checks
     - started in the same clone, and stopped 9 minutes in with every
       other run of the machine when the shell that had started them was
       restarted
     - not run again; last passed on commit 959cc99 (SIGNOFF PASS, 31
       checks)
   * - derivative, synthesis to global route from a clean checkout
     - a clone of 5b6a092 with an empty build (settings of the second
       layout), ``make -f fifo32/fifo32.mk`` up to detailed routing, which
       the same stop ended
     - the netlist and the DEFs of the floorplan, global placement, clock
       tree, detailed placement and global route, and the route guides,
       equal byte for byte to the working build's
   * - derivative, first layout
     - synthesis to GDS, own checks and hand-off in the working checkout,
       then ``signoff run signoff/ilkn_rx_fifo32.toml --record``
     - SIGNOFF FAIL on static IR drop alone, 28 checks passed; every own
       check and read-back passed
   * - derivative, second layout (M6 straps of 1.088 um)
     - from the floorplan to GDS with the settings of 689af1c, sign-off
       ``--only power,ir,slack``, then the whole run with ``--record``,
       the own checks and ``make -f fifo32/fifo32.mk handoff``
     - SIGNOFF FAIL on DRC alone (M6.W.2), 28 checks passed; every own
       check and read-back passed
   * - derivative, third layout (M6 straps of 0.544 um at 2.7 um)
     - from the floorplan to GDS with the settings of 849fbe4, sign-off
       ``--only slack,routing,placement --record``, own checks, hand-off,
       then ``signoff run signoff/ilkn_rx_fifo32.toml --release``
     - SIGNOFF FAIL on the clock slew at TT alone (60.9 ps on 8 pins,
       limit 60), 29 checks passed, record 18 of 18; every own check and
       read-back passed
