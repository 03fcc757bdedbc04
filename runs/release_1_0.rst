Release 1.0 sign-off run
========================

Release 1.0 was built and signed off from a clean checkout of commit
087df1d, with an empty build folder, so that every stage from synthesis to
GDS ran from committed files:

.. code-block:: text

   git clone <repository> && cd <clone> && git checkout 087df1d
   make signoff SIGNOFF_FLAGS=--release    # 57 minutes, own checks included
   make handoff                            # 1 minute

.. list-table::
   :header-rows: 1

   * - Step
     - Wall time (minutes)
   * - synthesis, floorplan, placement, clock tree, global route
     - 7
   * - detailed route, GDS and the routed database
     - 29
   * - ``signoff run signoff/ilkn_rx.toml --release``
     - 20
   * - own checks
     - 1
   * - ``make handoff``
     - 1

.. code-block:: text

   PASS  bench        13 of 13 items passed, 110 s
   PASS  coverage     3 of 3 items passed, 142 s
   PASS  slack        69 of 69 items passed, 444 s
   PASS  drc          3 of 3 items passed, 601 s
   PASS  mutants      2 of 2 items passed, 673 s
   PASS  ir           2 of 2 items passed, 862 s
   PASS  clocks       21 of 21 items passed, 1146 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       11 of 11 items passed, 65 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS ilkn_rx: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Nothing is pending, and the record check found all 18 recorded figures
within their bounds of the second run of the sixth whole sign-off, whose
layout this run rebuilt exactly (same slack, cell area, clock report and
own-check figures to the last digit). The own checks that ``make signoff``
runs all passed:

.. code-block:: text

   hold_buffer_area: 5710 hold buffers, 458.2 um2 of 8262.3 um2 standard-cell area, 5.55 % (at most 10.0 %)
   vt_share: SLVT 5.35 % of cells (at most 28.00 %)
   m7_reservation: 1002 of 1002 tracks free inside the reserved channels, which hold 33.33 % of the tracks
   scan shift: PASS
   reset xcheck (netlist): PASS
   reset xcheck (RTL): PASS

The clock report passed, and the floorplan check, which CI runs, passed on
the same build (die 1.5000, core 1.5020, 47.94%, every west and east pin
on M4). ``make handoff`` wrote every view, and every read-back passed:
the three flat sessions, the Liberty and abstract check, the GDS, the
netlist against the DEF, the abstract's M7 band and supply pins, and the
abstract placed in R0 and in MX in a trivial top with every pin on a track
and routed to the top's edge. CI (``bash .ci/run``) passed at the same
commit in a fresh clone with an empty HOME in 458 s.

Comparison with the fifth whole sign-off run
--------------------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Fifth whole sign-off
     - Release run
   * - west and east pin layers
     - M4 and M6, alternating
     - M4
   * - setup, func SS / hold, worst mode FF (ps)
     - +11.8 / +9.7
     - +26.5 / +9.8
   * - hold buffers, SLVT share
     - 5.45%, 4.67%
     - 5.55%, 5.35%
   * - placed cells, cell area (um2)
     - 56,792, 8,251.6
     - 57,114, 8,262.3
   * - clock-pin slew at TT
     - 49.8 ps
     - 45.3 ps
   * - power, IR drop
     - 50.5 mW, 2.65%
     - 50.5 mW, 2.69%
   * - mutants caught, all / control
     - 90% / 90%
     - 93.3% / 90%
   * - coverage, lines / branches
     - 99.3% / 98.7%
     - 99.7% / 99.1%
   * - mirrored placement in a trivial top
     - 550 pins off track
     - every pin on track, routed

The logic is the same. The pins, the edge band and the new placement
moved the physical figures, and the bench of commits 06266fa and 01724e1
moved the mutant and coverage figures, with the same four survivors.

Rebuild on a new machine
------------------------

The machine was replaced after the release run. On the new one (15 cores
of 2.0 GHz, 47 GB), a clean clone of commit 920c185, which holds the
release commit's layout files unchanged and adds only records, ran the
same two commands into an empty build folder:

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--release    # 124 minutes, own checks included
   make handoff                            # 3 minutes

.. list-table::
   :header-rows: 1

   * - Step
     - Wall time (minutes)
   * - synthesis, floorplan, placement, clock tree, global route
     - 12
   * - detailed route, GDS and the routed database
     - 63
   * - ``signoff run signoff/ilkn_rx.toml --release``
     - 46
   * - own checks
     - 3
   * - ``make handoff``
     - 3

It ended ``SIGNOFF PASS ilkn_rx: 30 passed; not applicable: frozen,
antenna, rebuilt, levels``, with record 18 of 18 and faults 11 of 11. The
layout came out the same as the release run's: setup +26.5 ps at SS, hold
+9.8 ps at FF, 57,114 cells of 8,262.3 um2, 5,710 hold buffers (5.55%),
SLVT 5.35%, the same clock report and 50.5 mW. Detailed routing reached
0 violations in its ninth iteration (27,803 after the first). Every own check and every
read-back of ``make handoff`` passed, both placements of the trivial top
with 0 violations. The steps took about twice as long as on the first
machine. CI ran beside the first 13 minutes and the mutant proofs (three
threads) beside most of detailed routing and sign-off. CI (``bash .ci/run`` with an empty HOME and a
minimal PATH) passed at commit 920c185 in a fresh clone in 13 minutes.

Earlier attempts
----------------

A first release run applied the release bars to the fifth run's layout in
a checkout moved to commit 220fcac, with no stage rebuilt. A rebuild of
commit 1765351 from a clean checkout then passed 29 checks but failed the
faults: three planted faults of the own checks (clock report, hold-buffer
area) read ``build/layout/8_route.odb``, which nothing had built before the
sign-off command ran. Commit 84c3ac8 makes ``make signoff`` build it
first. That rebuild also reproduced the fifth run's figures exactly (record
18 of 18).
