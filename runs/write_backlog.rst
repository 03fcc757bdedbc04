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

Owed terminator taken at the room limit
---------------------------------------

Mutant 22 drops the room check's correction for a burst, opened two
cycles before, that took an owed terminator and whose verdict is still in
flight, in the case where the burst in between failed its CRC. The owed
count register still holds that terminator then, so the mutant asks for
one segment more than rule 6. The overflow run has a new case for it.
From an aligned FIFO with 72 segments free and credits withheld, a train
of 7-word SOP bursts on channels 160 to 169 (each packet already has
segments) meets a backlog of 17 at channel 169, which is refused and owed.
The next group opens 169 again and takes that terminator, the group after
it opens a burst whose control word has a bad CRC, and the next opens
channel 21. Every group holds a burst control word, so nothing is drained.
Channel 21 finds 72 - 9 x 5 - 5 - 4 = 18 segments free and no terminator
waiting, and is admitted. The same case from 71 free segments refuses it,
which shows that the boundary sits exactly there.

The bench model's check that nothing is admitted after a refusal for want
of room with no read in between also fired on the burst that took the
terminator. It now ignores refusals behind the write backlog, which say
nothing of room.

Overflow drops across a flush
-----------------------------

Mutant 0 keeps the counter increments of the context step (``OVERFLOW_DROPS``
among them) from being cleared at an edge with reset or flush. In the RTL
the group whose verdict step falls on the first edge of a flush loses its
increments, and in the mutant they are counted one edge later. We looked at
both resets:

* ``rst_rx_n``: the error counters of ``clk_rx`` are held at zero while the
  domain is in reset, and the reset must stay low for 40 ns (42 ``clk_rx``
  cycles). The increment that the mutant keeps reaches the counter at the
  third edge, still inside the reset, so ``OVERFLOW_DROPS`` reads 0 after
  the reset in both. The interface specification already says so.
* ``rst_core_n``: the counters are kept. The flush reaches ``clk_rx``
  through the two-flop synchronizer of the core's reset request, so the
  context first sees it at the third ``clk_rx`` edge after the request
  rises, or at the fourth if the first stage resolves late. The mutant
  moves the last counted group by one edge, which is what the RTL does
  when the first stage resolves late.

Whether a refusal in the last cycle before a core flush is counted
therefore cannot be stated exactly at the pins, and the interface
specification is left as it is. Mutant 0 stays a listed miss. A test
could tell it apart only by relying on the simulator's fixed timing of the
synchronizer, which the interface does not promise.

Mutants
-------

.. list-table::
   :header-rows: 1

   * - Mutant
     - Before
     - After
   * - 0, ``inc_overflow_drop`` not cleared by a flush
     - survived
     - survived, cannot be told apart from a late synchronizer
   * - 22, in-flight take of an owed terminator at the room limit
     - survived
     - caught, ``+test=overflow``
   * - 23, lost commit target during a write backlog
     - survived
     - caught, ``+test=protocol``

The sign-off mutant run (``/var/cache/ilkn_rx/h_bench_m3b/mutants``, same
draw, 292 s) catches mutant 22 in the overflow run, 93.3% of the draw
(28 of 30) and 90% of the control draw:

.. code-block:: text

   ERROR 17983.629 ns: owed terminator taken, 72 free: 10 admitted and 2 refused, expected 11 admitted

A scratch copy of the RTL with the same change fails at the same line. The
survivors are now 0, 30, 91 and 97.

The sign-off bench (``/var/cache/ilkn_rx/h_bench_m3b/bench``) passes every
run. The overflow run now takes 0.65 s, refuses 2 bursts behind the
backlog and drains 23 owed terminators, and the bench item took 75 s with
its build.

What is still unchecked
-----------------------

* Mutant 0 survives, for the reason given above.
* The admission of channel 21 in the new case is checked against counts
  fixed in the case from rule 6. The model itself still follows egress for
  room rulings, so its ledger does not predict them.
* The new case takes the correction only with a bad CRC in the group
  between. The same correction with a good CRC there has no directed case.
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
