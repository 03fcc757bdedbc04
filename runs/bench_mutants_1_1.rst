Bench mutants of release 1.1
============================

The sign-off's mutant check on the release 1.1 bench (backlog limit 12, RTL
of aab438b with the 1.1 patch, in a scratch copy) caught 27 of the 30 main
mutants and 18 of the 20 control mutants. Mutants 22 and 23 had been caught
by the release 1.0 bench, mutant 30 never was. We added three directed
sequences to existing runs and left the design as it is. The bench list
keeps its 11 runs.

Mutant 22
---------

Mutant 22 inverts ``hist_owe`` of history entry 1 where the context sums
the owed terminators still in flight (``case_owed_delta``,
``channel_context.sv`` line 364). It only matters when the burst two groups
back took an owed terminator and the room test of a new burst is decided by
exactly that one terminator. The sequence ``owed_take_at_limit`` of the
overflow run was built for this under limit 16. Under limit 12 the channel
that is tested (21) finds 22 or 18 segments free, so the room limit is
never reached.

We added a third call with 67 segments free and 5 words after the bad burst
control word of channel 20. Two bursts are then refused, the second burst of
channel 169 takes an owed terminator, and channel 21 finds 17 segments free
beyond the owed terminators against the limit of 18. The terminator that 169
took is still counted until its verdict is known, so channel 21 is admitted.
A scratch probe of the context on the 1.1 RTL showed the decision:

.. code-block:: text

   spare -1, group items 0, owed delta -1 (RTL) or 0 (mutant), room 1 (RTL) or 0 (mutant)

With the mutant the overflow run stops with ``owed terminator taken, 17 free
at the room limit: 9 admitted and 3 refused, expected 10 admitted``.

Mutant 23
---------

Mutant 23 holds the condition that places a new commit target into the
last of the writer's four queue entries at 0 (``commit_fifo_wr.sv`` line
160). A fourth target is then lost, and the commit pointer moves past its
burst only with the next target. In the runs we have, a fourth target came
either with the same position as the one before it or just ahead of
another target, so nothing came out late.

The case set ``window_overflow`` now holds three cases. The second is a
stream that the formal search of the window bound found from reset: a
13-word burst and an empty one on channel 254, an SOP on 254, then the same
on channel 126, whose empty burst closes with EOP in its own group. The
third is the first case again, with 24 cycles of ``rx_valid`` low after the
empty burst of channel 240. With the mutant the run fails on the close of
channel 254 in the second case, one ``clk_rx`` cycle late:

.. code-block:: text

   ERROR 104.465 ns: burst of channel 254 closed at 91.546 ns reached egress 7.213 ns after its commit in cycle 5, too late (6.213 ns allowed)

Without the third case the mutant passes, since the run then ends in idle
groups whose targets bring the commit pointer along.

Rule 12 in the other case
-------------------------

A burst control word with a bad CRC, opened on the same channel as a burst
in the group before, takes the slots that it would take had that burst
failed. That includes the terminator of rule 12 when the word's empty
burst closes with EOP in its own group. The new case 16 of ``crc_errors``
does this on channel 34. Its packet has segments, an SOP ends it and is
closed with EOP at the start of the next group, and then the bad word on 34
is closed by an idle control word. Had the SOP failed, the word would have
continued the old packet, so it takes a slot written not valid and the
segments of channel 35 land one slot further on. We checked the case
against a scratch copy of the bench's model without the other case's rule
12 (``|| other_empty_end`` left out of the terminator test). That model
fails on channel 35 of the new case, and with the 16 old cases alone it
passes, so no case tested this before.

Mutant 30
---------

Mutant 30 sets ``2'(s) >= head_ptr[1:0]`` to 1 in the packer's
``stage_mask``. It differs from the RTL only while the bank of the head
entry holds a pending slot below ``head_ptr``, which is a slot 12 positions
beyond the start of the head entry. So the allocation pointer must be 13 or
more slots beyond the start of the head entry while ``head_ptr`` is not on
an entry boundary. We probed this on the 1.1 RTL in the simulator, over the
11 runs at seed 1, with a scratch copy of the testbench:

.. list-table::
   :header-rows: 1

   * - Figure
     - Largest in the runs
     - Mutant 30 needs
   * - allocation beyond the head entry start, head not aligned
     - 9 (``crc_errors``, ``protocol_random``), 7 or 8 in the others
     - 13
   * - cycles with a pending slot below ``head_ptr`` in the head entry
     - 0
     - 1 or more

In the trace of the formal search, whose model leaves the CRC verdicts and
the context words free, the window reaches 16 slots with the group at E3,
but on the edges where that happens the head is on an entry boundary (head 4
with 19 slots placed, head 8 with 24). With the head unaligned the trace had
14 slots placed from the entry start, 11 beyond ``head_ptr``. The stager
writes every waiting slot of the head entry from ``head_ptr`` on in each
cycle, so the head stays inside an entry only while that entry still waits
for a slot, and in these runs the allocation never ran 13 slots ahead in
that time. The random protocol run with seeds 4 to 11 gave the same figures
(9 and 0), and the hand-made mutant passed it. We found no stream that
catches mutant 30.

None exists. The window proof on ``rx_pipeline`` (record "Window and commit
bounds", section "Release 1.1") holds, in every reachable state of the 1.1
RTL, that no slot of the head entry below ``head_ptr`` is pending, which is
the only state in which the mutant's ``stage_mask`` differs. So mutant 30
is equal to the 1.1 RTL, and a scratch copy with the mutant passes the same
proof. It stays a survivor in the sign-off's mutant check, which does not
read the proof.

Results
-------

.. list-table::
   :header-rows: 1

   * - Mutant check (sign-off, ``--only mutants``)
     - Main draw
     - Control
     - Survivors
   * - 1.1 bench before
     - 27 of 30 (90%)
     - 18 of 20 (90%)
     - 22, 23, 30; control 91, 97
   * - 1.1 bench with these cases
     - 29 of 30 (96.7%)
     - 18 of 20 (90%)
     - 30; control 91, 97

The design and bench checks of the sign-off (``--only design,bench``) passed
on the same copy, 11 runs of 11, in 136 s. Both rows ran on a scratch copy
of the sources with the 1.1 patch applied, ``-j 4``. In the second, mutant
22 fell to the overflow run and mutant 23 to the window overflow run, and
the check took 457 s. The new cases pass on the 1.1 RTL in the simulator
with seeds 1 to 3 (the overflow run with seeds 1 to 4). Mutants 22 and 23
were first made by hand in scratch copies of the RTL and fail there in the
same runs.

Mutants 91 and 97 on the 1.1 RTL
--------------------------------

Both control survivors change the age of burst history entries in
``channel_context``, and they were proved equal on release 1.0's RTL only
(record "Mutant equivalence", section "Proofs with invariants"). The 1.1
patch adds the ``e2_extra_open`` input and the ``e3_extra_open`` and
``e4_extra_open`` registers to that module and lowers the backlog limit,
but it leaves the history and its ages alone. Each mutant's text occurs
exactly once in the patched copy (91 now at line 687). The proof script
takes the RTL folder as ``--rtl`` (``rtl/`` by default), and we ran its
invariant proof on the copy that ``make eco-src`` writes, with the budgets
of that record, one thread each and two runs side by side:

.. code-block:: text

   python3 tools/mutant_equiv.py build/m11/a --rtl build/eco/src/rtl --only control mutant91 mutant97 caught90 wrong91 --steps invariant --threads 1 --invariant-seconds 300 --pdr-seconds 600
   python3 tools/mutant_equiv.py build/m11/short97 --rtl build/eco/src/rtl --only short97 --steps invariant --threads 1 --invariant-seconds 300 --pdr-seconds 300

.. list-table::
   :header-rows: 1

   * - Run
     - Step 1 (``pdr``)
     - Base (``iprove``)
     - Step (``iprove``)
     - Verdict
   * - control (no change)
     - ``ages`` proved, 0.08 s
     - unsatisfiable, 0.07 s
     - unsatisfiable, 0.07 s
     - equal, as expected
   * - mutant 91
     - ``ages`` proved, 0.08 s
     - unsatisfiable, 0.07 s
     - unsatisfiable, 0.08 s
     - equal
   * - mutant 97
     - ``ages`` proved, 0.12 s
     - unsatisfiable, 0.08 s
     - unsatisfiable, 45.9 s
     - equal
   * - caught 90 (check)
     - ``ages`` proved, 0.08 s
     - satisfiable, 0.56 s
     - not run, ``bmc3`` trace in frame 7, 6.9 s
     - differ, as expected
   * - wrong 91 (check)
     - ``ages_wrong`` fails in frame 6, 0.03 s
     - not run
     - not run
     - invariant refuted, as expected
   * - short 97 (check)
     - ``ages`` proved, 0.08 s
     - unsatisfiable, 0.07 s
     - satisfiable, 1.4 s, and ``bmc3`` no trace in 8 frames, 300.7 s
     - undecided, as expected

The first command took 16.7 minutes and the second 8.4, most of it in
reading the designs and building the models. The trace of caught 90 ends
with ``fifo_level`` at 216 in the original and 215 in the mutant in cycle
7, and short 97 fails its step at the fact that ``e2_valid`` and
``e2_carry_open`` imply a valid entry 0, as on release 1.0. Both summaries
name ``build/eco/src/rtl`` as the RTL. The control run again without
``--rtl`` read ``rtl/`` and gave equal (3.3 minutes).

Mutants 91 and 97 are therefore proved equal to the 1.1 RTL at the ports of
``rx_pipeline``, under the assumptions of the record "Mutant equivalence",
and so at the ports of the block in functional mode. They still count as
survivors in the sign-off's mutant check, which does not read these proofs.

Not checked
-----------

- On the 1.1 RTL only the invariant proof was run for 91 and 97. The
  script's other two steps (the equivalence checker, and Yosys with ABC
  without invariants) were not, and on release 1.0 neither gave an answer.
  The script's entries for mutant 30 were not run on the 1.1 RTL; the
  window proof settles it there.
- The sign-off's mutant check was not run again after cases 18 and 19 of
  ``protocol`` (a burst open across a ``rst_core_n`` flush) were added.
- The probe figures of mutant 30 are for seed 1 of each run only.
- The admission of channel 21 is checked against counts fixed in the
  sequence. The model still follows egress for room rulings.
