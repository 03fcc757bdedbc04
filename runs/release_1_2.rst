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
layout's power map had estimated 2.50% and 2.01% on it. No row stays in
``signoff/pending``, because nothing that has been run on the second
layout fails.

The derivative is therefore not signed off. Its second layout has not had
its whole run, with ``--record`` (its figures differ from the first
layout's in ``runs/signoff.csv``) and then ``signoff run
signoff/ilkn_rx_fifo32.toml --release``, and its hand-off views and own
checks were made on the first layout only.

Figures beside release 1.1
--------------------------

Release 1.1's figures are those of its record run (record "Release 1.1
sign-off run"), the derivative's those of its first layout's record run and own checks. The clock figures come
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
     - 8,295.3 um2, 57,239
   * - macros
     - 17, 4,353.9 um2
     - 21, 3,575.0 um2
   * - registers
     - 8,760
     - 8,736
   * - hold buffers
     - 5,714, 458.5 um2 (5.50%)
     - 5,723, 480.4 um2 (5.79%)
   * - SLVT cells
     - 6.42%
     - 7.75%
   * - setup at SS, worst mode
     - +24.0 ps
     - +30.7 ps
   * - hold, worst mode and corner
     - +9.8 ps (FF, test modes)
     - +4.7 ps (FF, test modes)
   * - insertion delay at SS, clk_rx / clk_core / scan_clk
     - 301.3 / 274.3 / 305.7 ps
     - 314.9 / 263.2 / 301.6 ps
   * - skew at SS, clk_rx / clk_core / scan_clk
     - 31.4 / 39.4 / 46.2 ps
     - 46.5 / 39.5 / 51.2 ps
   * - static IR drop, worst rail
     - 2.69% (18.8 mV), estimate
     - 3.99% (27.9 mV), estimate, over the limit; 2.40% with the wider M6
   * - power from the workload
     - 50.57 mW
     - 55.37 mW
   * - wire length, vias
     - 471,249 um, 773,153
     - 469,296 um, 773,715

The derivative saves 779 um2 of FIFO macros but almost no standard cells,
since only the FIFO's pointers depend on the depth: its core is 7% smaller
at the same utilization. Its power is 4.8 mW higher, because the 13 FIFO
macros count 6 mW more than the nine of ``ilkn_rx`` and the cells draw
about 1.2 mW less. The derivative's setup slack is higher and its hold
slack in the test modes lower, within the spread of 10 to 15 ps that we
see between routes of the same logic.

Own checks and hand-off
-----------------------

``make -f fifo32/fifo32.mk handoff`` (commit fd1bf26) and ``make -f
fifo32/fifo32.mk own-checks`` (commit a43073a) ran on the routed derivative,
and every check and read-back passed:

.. code-block:: text

   clock report: PASS (8,799 sinks; SS insertion 314.9 / 263.2 / 301.6 ps, skew 46.5 / 39.5 / 51.2 ps)
   hold_buffer_area: 5723 hold buffers, 480.4 um2 of 8295.3 um2 standard-cell area, 5.79 % (at most 10.0 %)
   vt_share: SLVT 7.75 % of cells (at most 28.00 %)
   m7_reservation: 969 of 969 tracks free inside the reserved channels, which hold 33.36 % of the tracks
   scan shift: PASS (8,733 flops, 16 chains)
   reset xcheck (netlist): PASS
   reset xcheck (RTL): PASS
   handoff_flat: PASS (SS, TT, FF)
   handoff_check: PASS
   gds_check: PASS
   netlist_check: PASS
   abstract_check: PASS
   handoff_mirror: PASS R0
   handoff_mirror: PASS MX

Every view names the cell ``ilkn_rx_fifo32`` (GDS top cell, LEF macro,
Liberty library and cell, netlist module, SPEF design, the three SDC files
and the two pin-order files), so one library can hold both blocks. The
Liberty arcs that matter to a top, against release 1.1's views (first
value of each table, rise):

.. list-table::
   :header-rows: 1

   * - Arc
     - ``ilkn_rx`` 1.1, SS / FF (ps)
     - ``ilkn_rx_fifo32``, SS / FF (ps)
   * - egress clock to output
     - 369.5 to 488.4 / 210.2 to 270.3
     - 352.5 to 488.7 / 202.1 to 268.6
   * - PCS inputs, setup and hold window
     - 73.2 to 146.5 / 40.2 to 77.5
     - 71.3 to 93.7 / 38.0 to 58.0
   * - clock pin insertion
     - 169.1 to 218.8 / 110.1 to 141.6
     - 165.9 to 207.3 / 107.6 to 138.8
   * - minimum period
     - 762.4 to 932.5 / 422.4 to 544.0
     - 763.4 to 920.0 / 423.0 to 532.4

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
release commit. The sign-off command was not run again on either release
in this session: their final DEFs, netlists and constraints are the same
files that passed before.

make signoff
------------

``make signoff`` now builds and signs off release 1.0, release 1.1's ECO,
compares both final DEFs with the released ones, and then builds and signs
off the derivative, with the own checks after each. One clean-checkout run
takes about 213 minutes for the two releases (record "Release 1.1 sign-off
run", section "Clean-checkout make signoff") and about three hours more
for the derivative on a loaded machine, more than this session had beside
the derivative's own work. It was split, and no part ran from a clean
checkout:

.. list-table::
   :header-rows: 1

   * - Part
     - What ran
     - Result
   * - release 1.0 and 1.1 layouts
     - every layout stage of release 1.0 from the floorplan, the ECO stage,
       ``make released-defs`` (clone of fdfbf1c, working build copied)
     - both final DEFs equal to the released ones
   * - release 1.0 and 1.1 sign-off and own checks
     - not run in this session
     - last passed on commit 959cc99 (SIGNOFF PASS, 29 and 31 checks)
   * - derivative, first layout
     - synthesis to GDS, own checks and hand-off in the working checkout,
       then ``signoff run signoff/ilkn_rx_fifo32.toml --record``
     - SIGNOFF FAIL on static IR drop alone, 28 checks passed; every own
       check and read-back passed
   * - derivative, second layout (M6 straps of 1.088 um)
     - from the floorplan to GDS in a worktree of commit 46091c1 with the
       settings of 689af1c, then sign-off ``--only power,ir,slack``
     - slack, power and IR drop pass (2.51%); the whole run, hand-off and
       own checks not made
