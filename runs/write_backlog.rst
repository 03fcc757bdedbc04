Write backlog and commit cycles
===============================

Rule 6 of the interface specification refuses a burst that needs a
terminator while more than 16 slots wait to be written to the FIFO, and
drains an owed terminator once at most 8 wait. Until now the bench's model
did not know exactly how the pipeline counts that backlog, so it accepted
either ruling with 14 to 18 slots waiting and followed egress there. The
commit latency section gave only a bound of 8 cycles. Both are now exact,
taken from the RTL (``channel_context``, ``commit_fifo_wr`` and
``segment_packer``), and the RTL is unchanged.

How the RTL counts
------------------

We count in ``clk_rx`` cycles, cycle ``n`` being the edge that samples a
group at the pins. The context step runs on the group in the cycle after
edge ``n + 1``. There the writer compares the allocation pointer, which
holds every slot of the cycles before ``n``, plus the group's own items
ahead of its opening word (carried segments and a close terminator), with
the staged pointer of the packer. Slots are placed in the packer's window
at edge ``n + 3`` and staged at the macro pins at the earliest at
``n + 4``, one entry (the rest of the oldest entry with slots waiting) per
edge. In the model's terms, the write step of cycle ``n`` writes what
cycles up to ``n - 2`` set aside, and the backlog at the opening word of
cycle ``n`` is less the steps up to ``n - 1``.

Three details made the old model miss by a slot or more:

* A segment is set aside by the cycle that brings the burst's next word,
  not by the cycle of its own second word, because the packer holds the
  last segment of a burst that is still open.
* A burst control word with a bad CRC still takes slots (written not
  valid) for its terminator and its segments of its own cycle and the two
  after, plus the one held then.
* The context step decides a group's slots for both verdicts of the burst
  opened in the cycle before, so a burst on the same channel also takes
  the slots it would take if that burst had failed its CRC. In the
  protocol run a rule-1 SOP right after a short burst of its channel gets
  a terminator slot that is written not valid.

An owed terminator is drained by a cycle without a burst control word. The
drain picks the lowest channel whose owed bit its register held at the
edge before. It writes the terminator only if the bit is still set at the
next edge, the channel opened nothing in the two cycles before, at most 8
slots wait and a slot is free beyond the 18 kept for an open admitted
burst. The owed register follows a refusal four cycles after the opening
word and a drain two cycles after it, so drains come at most every other
cycle. The interface specification, rule 6, now says all of this, and the
commit latency section gives the commit edge: the edge after the write step
that writes the last slot of the closing cycle (less a burst that cycle
leaves open), and no sooner than ``n + 4``. Egress shows the commit no
sooner than one ``clk_rx`` and three ``clk_core`` cycles later.

What the bench checks now
-------------------------

The model keeps the slot ledger by cycle, with the rules above, and rules
on every burst that needs a terminator with no band. A refusal for want of
room now leaves the terminator owed, and the drain places it in the stream
as rule 6 says, in the overflow run too. The protocol run has a new case:
trains of 10 to 12 groups whose refused bursts owe terminators, then a
burst on channel 170 whose groups are one cycle apart, so that the
backlog falls past 8 between two of its groups and the drained terminators
land among its segments.

Each burst's first segment is checked against its commit edge: it must not
reach egress sooner than 3.94 ns after it, and, while credits are free and
the bench estimates the reader caught up, not later than 7 ns plus 1 ns for
each entry that the estimate puts ahead of it. The old check of 8 cycles
less 7 ns stays.

The ledger was compared with probes of the RTL (backlog at each opening,
slots set aside in each cycle) in scratch runs of the simulator. The
protocol, workload, two-close, APB and overflow runs, and the CRC run with
seeds 1 to 4 and 6, agreed at every opening. With seed 5 the CRC run
disagrees once, at 11993 ns, where the RTL sets aside a terminator slot
(written not valid) that the model does not.

Sign-off bench, Verilator, seed 1, in ``/var/cache/ilkn_rx/h_bench_m3/bench``:

.. list-table::
   :header-rows: 1

   * - Run
     - Wall time (s)
     - Bursts refused behind the backlog
     - Terminators drained
     - Commits checked (against the 7 ns limit)
     - Latest commit (cycles)
   * - workload
     - 0.36
     - 0
     - 0
     - 2,813 (953)
     - 6
   * - crc_errors
     - 0.75
     - 0
     - 0
     - 1,321 (929)
     - 6
   * - protocol
     - 0.25
     - 11
     - 11
     - 1,414 (221)
     - 7
   * - overflow
     - 0.53
     - 0
     - 22
     - 0
     - none
   * - two_closes
     - 1.02
     - 0
     - 0
     - 12,837 (11,610)
     - 6
   * - resets
     - 0.75
     - 0
     - 0
     - 5,515 (4,407)
     - 6
   * - apb
     - 0.20
     - 0
     - 0
     - 1,773 (1,134)
     - 6

The whole bench item took 58 to 64 s with its build, and no run is near the
40 s limit.

Checks seen to fail
-------------------

Each change was run once with a bad value in a scratch copy of the bench
(simulator, seed 1):

.. list-table::
   :header-rows: 1

   * - Bad input
     - Run
     - First failing line
   * - backlog limit 15
     - protocol
     - ``ERROR 9371.465 ns: unexpected segment: chan 165 sop 1 ...``
   * - backlog limit 17
     - protocol
     - ``ERROR 9626.465 ns: segment mismatch`` (terminator of 160 expected,
       161 seen)
   * - drain limit 7
     - protocol
     - ``ERROR 10535.465 ns: segment mismatch`` (segment of 170 expected,
       terminator of 163 seen)
   * - commit cycle one later
     - protocol
     - ``ERROR 90.465 ns: burst of channel 41 closed at 79.311 ns reached
       egress 3.566 ns after its commit in cycle 7, too early``
   * - commit cycle one earlier
     - workload
     - ``ERROR 3096.465 ns: burst of channel 216 closed at 3083.621 ns
       reached egress 8.079 ns after its commit in cycle 4, too late``
   * - reference model, backlog limit 15
     - self test
     - ``AssertionError: (9, {'overflow_drops': 1, ...``
   * - reference model, drain limit 7
     - self test
     - ``AssertionError: (77, 88)``

A drain limit of 9 passed every run. No case drains at a backlog of
exactly 9, so that value is not told apart from 8.

Mutants
-------

.. list-table::
   :header-rows: 1

   * - Mutant
     - Before
     - After
   * - 0, ``inc_overflow_drop`` not cleared by a flush
     - survived
     - survived
   * - 22, in-flight take of an owed terminator at the room limit
     - survived
     - survived
   * - 23, lost commit target during a write backlog
     - survived
     - caught, ``+test=protocol``

The sign-off mutant run (``/var/cache/ilkn_rx/h_bench_m3/mutants``, same
draw, 301 s) catches mutant 23 in the protocol run's trains:

.. code-block:: text

   ERROR 10120.629 ns: burst of channel 160 closed at 10105.914 ns reached egress 8.068 ns after its commit in cycle 6, too late

Its survivors are 0, 22, 30, 91 and 97. Mutants 30, 91 and 97 are being
proved with the equivalence checker separately.

What is still unchecked
-----------------------

* Mutant 0 needs a refusal whose counter increment lands in the cycle of a
  flush. The bench takes counter updates from closes within 24 ns of a fall
  of ``rst_core_n`` either way, so a test must first pin that timing in the
  interface specification.
* Mutant 22 needs a burst at exactly ``18 + owed`` free segments two
  cycles after a burst that took an owed terminator, with the FIFO full
  and no drain in between. No such case was written.
* The upper limit on a commit's egress time rests on the bench's estimate
  of the reader's backlog. With seed 4 the CRC run exceeds it once (7.9 ns
  against 7 ns and the estimate), so the limit is not proven for other
  seeds. A one-cycle late commit is caught only where the reader is fast.
* The model misses one case of a terminator slot written not valid (CRC
  run, seed 5), after which its commit edges are off by one.
* A terminator owed by a burst refused for want of room, whose refusal
  egress decides, takes its slot at the opening word in the model, and a
  drain that waits only for room can move by a cycle, as rule 6 says.
* Commit cycles are not checked in the overflow run, where the model
  follows egress for room rulings.
