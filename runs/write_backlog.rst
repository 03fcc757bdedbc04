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

Bad CRC slots, unseen entries and the drain limit
-------------------------------------------------

The scratch disagreement of the CRC run with seed 5 (the simulator's
``--seed``) is a model error. In cycle 12698 (11992.079 ns) a good SOP
burst on channel 220 takes a rule-1 terminator. The next group
(11993.020 ns) closes it with EOP, and two words later a burst control word
with SOP on channel 220 and a bad CRC opens nothing. The context step gives
out that group's slots before the verdict of the burst of cycle 12698 is
known. Had that burst failed, channel 220 would still hold its old packet
with segments written, and the word would need a terminator of its own. So
the RTL sets one aside (written not valid), and the probe shows 4 slots in
that cycle where the model had 3:

.. code-block:: text

   PROBE open t=11992.079 chan=220 backlog=13 cterm=0 cemit=3 take=1 term=1 needs=11 owed=00
   PROBE open t=11993.020 chan=220 backlog=13 cterm=0 cemit=2 take=1 term=1 needs=01 owed=00
   ERROR 12011.465 ns: burst of channel 244 closed at 12001.491 ns reached egress 3.327 ns after its commit in cycle 6, too early

Rule 6 of the interface specification says that a burst control word with a
bad CRC takes the slots that it would take, and that a burst opening on the
channel of the burst opened in the cycle before also takes the slots of the
case where that burst failed. The RTL applies both, so it follows rule 6.
The two models applied the second clause only to words with a good CRC.
They now take the terminator when either case needs one, the segments up to
two cycles on when the actual case would admit the burst, and up to one
cycle on when only the other case would. The rule does not say in so many
words that its second clause covers a word with a bad CRC, which opens
nothing, nor how the slots of the two cases combine.

Scratch runs of the CRC traffic with empty and over-BurstMax bursts added
(8 seeds) found a second miss of the same kind. A burst control word with a
bad CRC also sets aside the terminator of rule 11 or 12 that it would need
at its close (a cut burst, or an empty burst on a packet with segments,
closed with EOP), in the cycle of the closing word however late that is.
The models now do the same. Rule 6 speaks of "the terminator slot" of such a
word and leaves open whether the terminators of rules 11 and 12 count and
in which cycle. With both fixes the slot ledger agrees with the RTL at every
cycle of the CRC run for seeds 1 to 10 and of the 8 harsher scratch runs.
The models of the last round disagreed at 2 to 6 cycles in each of the four
harsher runs tried. Four directed cases of the CRC run now cover the three
patterns, each followed by a burst whose segments move by one slot if the
void slot is missed.

The upper limit of a commit's egress time no longer rests on an estimate.
Each expected segment now carries its FIFO slot from the ledger, and egress
must show it in that slot of its entry. The reader takes one entry a cycle,
and entries whose slots are all written not valid pass without a beat. With
seed 4 the reader passed three such entries, left by a burst control word
with a bad CRC, before the entry of the burst of channel 160, which is why
it arrived 7.904 ns after its commit. The first segment of each burst must
now appear within 7 ns of the commit or in the cycle after the beat before
it, whichever is later, plus one cycle for each entry after the one holding
the last segment shown in an earlier beat (and that entry again if it ends
in slots not valid). This is checked for every burst whose commit falls
while credits are free, no longer only where the estimate said the reader
had caught up.

The protocol run has a new case at the drain limit. From an aligned FIFO a
train of eleven 7-word SOP bursts refuses channel 161, and channel 170 opens
a 7-word burst followed by two empty cycles, two groups of its data and one
more empty cycle. The backlog stands at 9 for three cycles, where the owed
terminator is held, and at 8 in the fourth, where it is drained eleven
segments into the burst of 170. The case fails if the model held nothing at
9 or drained nothing at 8.

The overflow run now checks commit edges. There the model rules on a burst
only when egress shows it, so the check waits for the commit cycle and runs
at the next ``clk_core`` edge. It is known for 522 of the 746 bursts, and
62 of them fall while credits are free and meet the upper limit too. The
run fails if none does.

Sign-off bench, Verilator, seed 1, in ``/var/cache/ilkn_rx/h_bench_r1/signoff/bench``.
Wall times are of the run alone, and the latest commit now covers every
checked burst, not only the timed ones:

.. list-table::
   :header-rows: 1

   * - Run
     - Wall time (s)
     - Refused behind the backlog
     - Terminators drained
     - Commits checked before (upper limit)
     - Commits checked now (upper limit)
     - Latest commit (cycles)
   * - workload
     - 0.34
     - 0
     - 0
     - 2,813 (953)
     - 2,813 (2,813)
     - 7
   * - crc_errors
     - 0.42
     - 0
     - 0
     - 1,321 (929)
     - 1,320 (1,320)
     - 6
   * - protocol
     - 0.32
     - 12
     - 12
     - 1,414 (221)
     - 1,441 (267)
     - 7
   * - overflow
     - 0.43
     - 2
     - 23
     - 0
     - 522 (62)
     - 7
   * - two_closes
     - 0.83
     - 0
     - 0
     - 12,837 (11,610)
     - 12,837 (12,837)
     - 6
   * - resets
     - 0.70
     - 0
     - 0
     - 5,515 (4,407)
     - 5,515 (5,110)
     - 6
   * - apb
     - 0.20
     - 0
     - 0
     - 1,773 (1,134)
     - 1,773 (1,773)
     - 6

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 15 s
   PASS  bench        13 of 13 items passed, 83 s
   figures: bench_rx_group_rate_pct=100 bench_egress_entry_rate_pct=100 bench_commit_latency_max_cycles=6

The CRC run in the simulator, with the directed cases of this round:

.. list-table::
   :header-rows: 1

   * - Seed
     - Errors injected (bursts)
     - Commits checked (upper limit)
     - Latest commit (cycles)
     - Ledger cycles that differ from the RTL
     - Result
   * - 1
     - 148 (1,592)
     - 1,304 (1,304)
     - 6
     - 0 of 4,243
     - pass
   * - 2
     - 162 (1,633)
     - 1,339 (1,339)
     - 7
     - 0 of 4,326
     - pass
   * - 3
     - 172 (1,603)
     - 1,285 (1,285)
     - 7
     - 0 of 4,257
     - pass
   * - 4
     - 152 (1,593)
     - 1,297 (1,297)
     - 6
     - 0 of 4,260
     - pass
   * - 5
     - 160 (1,566)
     - 1,291 (1,291)
     - 6
     - 0 of 4,263
     - pass
   * - 6
     - 173 (1,592)
     - 1,291 (1,291)
     - 6
     - 0 of 4,245
     - pass
   * - 7
     - 180 (1,652)
     - 1,324 (1,324)
     - 7
     - 0 of 4,251
     - pass
   * - 8
     - 169 (1,631)
     - 1,321 (1,321)
     - 6
     - 0 of 4,184
     - pass
   * - 9
     - 171 (1,606)
     - 1,295 (1,295)
     - 7
     - 0 of 4,198
     - pass
   * - 10
     - 155 (1,616)
     - 1,331 (1,331)
     - 6
     - 0 of 4,254
     - pass

The new cases shift the random traffic, so seeds 4 and 5 no longer meet the
two bursts above. With the old cases and the new bench both pass, and the
ledger agrees at every cycle (4,290 and 4,226). The burst of channel 160 of
seed 4 now has 3 unseen entries and 2.1 ns to spare, and the burst of
channel 244 of seed 5 commits in cycle 5 and reaches egress 4.268 ns later.
Each run takes under 1.1 s.

Checks seen to fail
~~~~~~~~~~~~~~~~~~~

Each was run once with a bad value in a scratch copy (simulator, seed 1
unless given):

.. list-table::
   :header-rows: 1

   * - Bad input
     - Run
     - First failing line
   * - no slots of the other case for a bad CRC
     - crc_errors
     - ``ERROR 243.465 ns: segment in slot 1, expected in slot 0 (FIFO slot 236): chan 23 sop 1 ...``
   * - no rule 11 or 12 slot for a bad CRC
     - crc_errors
     - ``ERROR 254.465 ns: segment in slot 2, expected in slot 1 (FIFO slot 245): chan 25 sop 1 ...``
   * - no rule 11 slot for a bad CRC
     - crc_errors
     - ``ERROR 286.465 ns: segment in slot 2, expected in slot 1 (FIFO slot 277): chan 29 sop 1 ...``
   * - FIFO slot one too high
     - crc_errors
     - ``ERROR 82.465 ns: segment in slot 0, expected in slot 1 (FIFO slot 1): chan 10 sop 1 ...``
   * - unseen entries not counted
     - crc_errors (7 of seeds 1 to 10)
     - ``ERROR 10268.465 ns: burst of channel 88 closed at 10254.624 ns reached egress 7.194 ns after its commit in cycle 6, too late (7.000 ns allowed)``
   * - limit from the beat before, without its cycle
     - workload
     - ``ERROR 86.465 ns: burst of channel 176 closed at 71.781 ns reached egress 8.037 ns after its commit in cycle 6, too late (7.037 ns allowed)``
   * - drain limit 9
     - protocol
     - ``ERROR 11172.465 ns: segment mismatch`` (terminator of 161
       expected, segment of 170 seen)
   * - overflow commits judged before the model knows them
     - overflow
     - ``ERROR 20000.826 ns: overflow: 0 commit cycles checked with credits free, 0 still waiting``
   * - commit cycle one later
     - overflow
     - ``ERROR 1993.465 ns: burst of channel 60 closed at 1982.417 ns reached egress 3.401 ns after its commit in cycle 6, too early``
   * - reference model, no slots of the other case
     - self test
     - ``AssertionError: {1: 3, 2: 1, 43: 4, 44: 1}``
   * - reference model, no rule 11 or 12 slot
     - self test
     - ``AssertionError: (0, [4, 4])``
   * - reference model, drain limit 9
     - self test
     - ``AssertionError: (82, 85)``

Commit edges at egress
----------------------

A design that commits one ``clk_rx`` cycle after the commit edge of rule 6
passed every run, because the upper limit on a commit's egress time was the
7 ns of the interface specification. We now bound it from the read side.
The commit pointer moves at the commit edge, and the pointer word and the
Gray write pointer of the pointer FIFO follow at the next ``clk_rx`` edge
(0.9412 ns). The first synchronizer stage takes them at the first
``clk_core`` edge after that, at most one period (1 ns) later. It waits the
full period when the two edges coincide, because the stage then samples the
old value. The second stage, the capture of the pointer with its entry read,
and the egress registers take three more edges. An idle reader therefore
shows the first segment within 0.9412 + 4 x 1.0 = 4.9412 ns of the commit
edge, and no sooner than 3.9412 ns. A busy reader shows it one ``clk_core``
cycle after the beat before. Both limits grow by a cycle for each entry
that passes unseen, as before.

The bench starts ``clk_core`` at a random phase on the 1 ps grid, so the
worst case is met in every run. The largest idle delay seen is 4.941 ns in
the simulator and 4.942 ns in Verilator. The clock edges are rounded to the
1 ps step of the timescale while the bench computes the commit edge from the
ideal period, which explains the extra picosecond, so the check allows
2 ps over the bound (it allowed 50 ps before). The interface keeps 7 ns,
which leaves room for a first stage that resolves late (5.94 ns). The
simulated flops never do, so the bench holds the RTL to the tighter limit.

The 224 bursts of the overflow run that got no commit cycle were a bench
fault. The model settled commits only at the link tick. In the overflow run
the egress matcher rules on bursts as egress shows them, and one matcher
step can move the ledger through many cycles of dropped bursts and idle
groups. By the next tick those closes lay more than 8 cycles behind, where
the ledger has already folded later slots into its total. Each ledger step
now settles the closes behind it, while a close in the cycle being stepped
still waits for the tick. The other runs check the same commits as before.
All 746 bursts now have a commit cycle, 85 of them fall while
credits are free (62 before), and a run fails if any burst's commit cycle
is not known.

Rule 6 of the interface specification now says that its same-channel clause
covers a burst control word with a bad CRC, how the slots of the two cases
combine, and which terminators a bad-CRC word sets aside, and in which
cycle.

Sign-off bench, Verilator, seed 1, in ``/var/cache/ilkn_rx/h_bench_r2/signoff/bench``.
Wall times are of the run alone:

.. list-table::
   :header-rows: 1

   * - Run
     - Wall time (s)
     - Commits checked before (upper limit)
     - Commits checked now (upper limit)
     - Least slack to the upper limit (ns)
     - Latest commit (cycles)
   * - workload
     - 0.40
     - 2,813 (2,813)
     - 2,813 (2,813)
     - -0.001
     - 7
   * - crc_errors
     - 0.61
     - 1,320 (1,320)
     - 1,320 (1,320)
     - 0.000
     - 6
   * - protocol
     - 0.31
     - 1,441 (267)
     - 1,441 (267)
     - 0.000
     - 7
   * - overflow
     - 0.84
     - 522 (62)
     - 746 (85)
     - 0.008
     - 7
   * - two_closes
     - 1.25
     - 12,837 (12,837)
     - 12,837 (12,837)
     - -0.001
     - 6
   * - resets
     - 1.37
     - 5,515 (5,110)
     - 5,515 (5,110)
     - 0.000
     - 6
   * - apb
     - 0.35
     - 1,773 (1,773)
     - 1,773 (1,773)
     - 0.000
     - 6

A slack of zero is a busy reader that sends its beats back to back.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 13 s
   PASS  bench        13 of 13 items passed, 78 s
   figures: bench_rx_group_rate_pct=100 bench_egress_entry_rate_pct=100 bench_commit_latency_max_cycles=6

The CRC run with seeds 1 to 10 (``+seed``), in the Verilator build of the
sign-off bench and in the simulator (where ``--seed`` was also given):

.. list-table::
   :header-rows: 1

   * - Seed
     - Verilator: errors injected (bursts)
     - Verilator: commits checked
     - Verilator: least slack (ns)
     - Simulator: errors injected (bursts)
     - Simulator: commits checked
     - Result
   * - 1
     - 153 (1,587)
     - 1,320
     - 0.000
     - 148 (1,592)
     - 1,304
     - pass
   * - 2
     - 180 (1,594)
     - 1,276
     - 0.000
     - 174 (1,603)
     - 1,278
     - pass
   * - 3
     - 172 (1,615)
     - 1,292
     - 0.000
     - 155 (1,615)
     - 1,372
     - pass
   * - 4
     - 168 (1,620)
     - 1,351
     - 0.000
     - 196 (1,645)
     - 1,312
     - pass
   * - 5
     - 178 (1,602)
     - 1,259
     - 0.000
     - 197 (1,600)
     - 1,276
     - pass
   * - 6
     - 183 (1,621)
     - 1,293
     - -0.001
     - 179 (1,616)
     - 1,291
     - pass
   * - 7
     - 136 (1,636)
     - 1,376
     - 0.000
     - 195 (1,610)
     - 1,258
     - pass
   * - 8
     - 173 (1,619)
     - 1,315
     - 0.000
     - 168 (1,584)
     - 1,279
     - pass
   * - 9
     - 196 (1,641)
     - 1,338
     - 0.000
     - 190 (1,617)
     - 1,296
     - pass
   * - 10
     - 161 (1,629)
     - 1,338
     - 0.000
     - 181 (1,588)
     - 1,293
     - pass

Every commit checked is also checked against the upper limit in these runs,
and none has a commit cycle that is not known. Each run takes under 0.9 s.

Checks seen to fail
~~~~~~~~~~~~~~~~~~~

Each was run once with a bad input in a scratch copy (simulator, seed 1):

.. list-table::
   :header-rows: 1

   * - Bad input
     - Run
     - First failing line
   * - RTL commit one ``clk_rx`` cycle late (a register on the commit
       pointer ahead of the pointer FIFO)
     - workload (all seven runs fail)
     - ``ERROR 83.465 ns: burst of channel 96 closed at 71.781 ns reached
       egress 5.037 ns after its commit in cycle 6, too late (4.941 ns
       allowed)``
   * - the same
     - overflow (49 errors, 37 before the overflow fix)
     - ``ERROR 1994.465 ns: burst of channel 60 closed at 1982.417 ns
       reached egress 5.342 ns after its commit in cycle 5, too late
       (4.941 ns allowed)``
   * - model's commit cycle one earlier
     - workload (all seven runs fail)
     - ``ERROR 82.465 ns: burst of channel 96 closed at 71.781 ns reached
       egress 4.978 ns after its commit in cycle 5, too late (4.941 ns
       allowed)``
   * - upper limit 5 ps below the bound
     - workload
     - ``ERROR 1538.465 ns: burst of channel 168 closed at 1527.818 ns
       reached egress 4.941 ns after its commit in cycle 5, too late
       (4.936 ns allowed)``
   * - the same
     - crc_errors
     - ``ERROR 13399.465 ns: burst of channel 112 closed at 13388.820 ns
       reached egress 4.939 ns after its commit in cycle 5, too late
       (4.936 ns allowed)``
   * - closes settled at the tick only (the old model)
     - overflow
     - ``ERROR 20000.826 ns: commit cycle not known for 224 bursts``
   * - commit cycle one later on the bursts the old model missed (160 of
       them)
     - overflow
     - ``ERROR 141.465 ns: burst of channel 112 closed at 130.136 ns
       reached egress 3.682 ns after its commit in cycle 6, too early``

The limit 5 ps below the bound fails on the unchanged RTL, so the bound is
met and not only approached.

Still open
~~~~~~~~~~

* The upper limit applies only while credits are free. Elsewhere only the
  lower limit holds, so a late commit passes unseen in 661 of the 746
  bursts of the overflow run, 1,174 of 1,441 in the protocol run and 405 of
  5,515 in the resets run. Moving the commit cycle
  of the 160 newly covered overflow bursts one earlier in the model passes.
* The bound rests on the simulated synchronizer. The interface promises
  7 ns, and a gate-level or silicon first stage that resolves late would
  fail the bench's 4.94 ns.
* In the other case a bad-CRC word takes the terminator of rule 12 only
  when its empty burst is closed with EOP in its own cycle. No directed case
  closes such a burst in the next cycle, so rule 6 and the models state
  only the close in its own cycle.
* The owed terminator of channel 9 in the case with 17 free segments is
  placed at its opening word (7321.845 ns) in the model and drained four
  cycles later by the RTL (7325.609 ns). No commit falls in between, so no
  check sees it.
* In the resets run the ledger stops at the reset point, so 44 cycles just
  before a reset hold RTL slots that the model drops. Both sides restart
  from zero, so no check depends on them.
* The random CRC traffic has no empty or over-BurstMax bursts. The rule 11
  and 12 slots of a bad CRC are covered by the directed cases only.
* Mutants and coverage were not run by these two rounds themselves. The
  sixth whole sign-off run, with this bench, caught 93.3% / 90% of the
  mutants with the same four survivors (0, 30, 91 and 97) and measured
  99.7% / 99.1% coverage (``signoff_6.rst``).
