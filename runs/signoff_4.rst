Fourth whole sign-off run
=========================

The bench changed after the freeze (terminator trains, reset slot map and
the write-backlog rule, ``terminator_trains.rst``), so ``make signoff`` was
run again, without ``--record``, in the checkout of the third run moved to
commit 4be32d8. The RTL, constraints and layout scripts are those of the
third run, so make found every layout stage up to date by content and ran
the sign-off command and the own checks on the same layout (32 minutes).

The run ended ``SIGNOFF PASS ilkn_rx: 29 passed; not applicable: frozen,
antenna, rebuilt, levels, faults``. The record check passed its 18 items
against ``signoff.csv`` of the third run, and every figure of the layout is
unchanged. The own checks (clock report, hold-buffer area, threshold share,
M7 reservation, scan shift, four-state reset check on the netlist and the
RTL) all passed again.

.. code-block:: text

   PASS  bench        13 of 13 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS ilkn_rx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Third run
     - This run
   * - mutants caught, all / control
     - 86.7% / 85%
     - 86.7% / 90%
   * - coverage, lines / branches
     - 99.3% / 98.7%
     - 99.3% / 98.7%
   * - setup / hold slack (ps)
     - +20.8 / +7.6
     - +20.8 / +7.6

Mutant 96 of the control draw (the egress open-packet map) is now caught by
the reset slot-map case. Mutants 0, 22, 23 and 30 of the main draw and 91
and 97 of the control draw still survive. Mutants 30, 91 and 97 look
equivalent at the ports: 30 writes slots of the oldest entry again with the
same data, and 91 and 97 change the age of history entries that are always
at the oldest age. Mutant 0 shows only for a refusal in the cycle before a
flush, which the bench accepts either way. Mutants 22 and 23 may be caught
by a burst that takes its owed terminator at the room limit, and by the
commit-latency check during a write backlog, which the terminator trains
do not yet measure.
