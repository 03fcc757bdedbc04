Release 1.0 sign-off run
========================

The release run applied the sign-off command's release bars to the layout of
the fifth whole sign-off run, in the checkout moved to commit 220fcac (the
bench of commit 15a4de1, the integration notes and the records; no file
that the layout reads changed since eb70a8a, so make found every stage up to
date by content and rebuilt nothing):

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--release      # 25 minutes, own checks included
   make handoff                               # views written and read back

The layout itself was built from a clean checkout of commit e13609d and
redone from global routing at commit eb70a8a. A build from a clean
checkout of the release commit itself was not run, because it would have
taken about 75 minutes more than the session had.

.. code-block:: text

   PASS  bench        13 of 13 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  slack        69 of 69 items passed
   PASS  faults       11 of 11 items passed, 92 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS ilkn_rx: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The own checks that ``make signoff`` runs passed again: clock report,
hold-buffer area 5.45%, SLVT 4.67%, M7 reservation, scan shift through all 16 chains, and
the four-state reset check on the netlist and the RTL. The floorplan check,
which CI runs, was run by hand on the same layout and passed (die 1.5000,
core 1.5020, 47.94%). ``make handoff`` on
the same layout wrote every view and every read-back passed
(``handoff.rst``, section "On the fixed outline").

.. list-table::
   :header-rows: 1

   * - Figure
     - Fifth whole sign-off (milestone layout)
     - Release run
   * - setup, func SS / hold, func FF (ps)
     - +11.8 / +9.7
     - +11.8 / +9.7
   * - mutants caught, all / control
     - 90% / 90%
     - 93.3% / 90%
   * - coverage, lines / branches
     - 99.3% / 98.7%
     - 99.7% / 99.1%
   * - power, IR drop
     - 50.5 mW, 2.65%
     - 50.5 mW, 2.65%
   * - record check
     - written (16 figures)
     - 18 of 18 within 2%

Only the bench changed between the two runs, which raised the mutant and
coverage figures. Mutants 0, 30, 91 and 97 survive (``write_backlog.rst``,
``mutant_equivalence.rst``).
