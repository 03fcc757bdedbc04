Window and commit bounds
========================

Three checks of the RTL decide whether the write side of ``rx_pipeline`` keeps
its bounds: the packer's window check ("window slot overwritten before it was
staged"), the writer's target queue check ("commit target queue overflow") and
its latency check ("commit later than E8", no queued target four cycles
old). We prove them together on ``rx_pipeline`` with free link input, by
induction, so the answer holds for every input and every length of run. The
frozen RTL fails the proof, as the record "Packer window overflow" leads us to
expect. On the release 1.1 RTL (rule 6's backlog test kept on bursts that
need a terminator ahead of them, with the limit lowered to 12, and a later
burst control word in a group flagged as a protocol error) the three checks
are proved, by the induction over 12 cycles with a potential in half slots
among its invariants. So the window of release 1.1 cannot overflow for any
link input (``FIFO_DEPTH`` 64, mission mode).

The set-up
----------

``make window-proof`` proves the checks on the RTL files that
``WINDOW_PROOF_FILES`` lists (``rtl/`` by default), and ``make
eco-window-proof`` on the patched copy of release 1.1, which CI runs. It builds the design with Yosys under a small harness and runs
four SymbiYosys jobs side by side, one process each:

.. list-table::
   :header-rows: 1

   * - Job
     - Engine
     - What it gives
   * - ``kind``
     - k-induction in yosys-smtbmc with Yices, 12 cycles
     - the proof, with the invariants below
   * - ``pdr``
     - PDR of ABC
     - a proof without invariants, if it finishes
   * - ``bmc``
     - BMC of ABC, 24 cycles
     - a trace of a failing check, with fewer cuts than the proofs
   * - ``cover``
     - BMC in yosys-smtbmc, 24 cycles
     - four corners that the assumptions must leave reachable
   * - ``owed``
     - k-induction in yosys-smtbmc with Yices, on ``channel_context`` alone
     - the flag updates behind the owed margin, added with the allocation
       check only (section "Release 1.2 derivative at depth 32")

The first proof or the first failed check of the RTL decides, and the other
jobs are stopped, except the covers, which run to their end. The script
prints each job's engine, status, depth and time, and writes the inputs of a
failing trace by cycle. It exits 0 on a proof with
every cover reached, 1 on a failed check and 2 on anything else, including a
time-out (30 minutes), a failed invariant alone, a crash or a missing tool.
Note that a check of the RTL samples its condition at a clock edge, so the
solver reports it one step after the cycle whose values it tests.

The harness drives every input of ``rx_pipeline`` freely, from any start
state, with these limits:

* ``rst`` is high in the first cycle and free after it, and ``flush`` is free.
* ``test_en`` is 0, the mission mode.
* ``read_ptr`` is 0 in the cycle after a cycle of reset or flush. Otherwise it
  never moves back and never passes ``commit_ptr``, since the reader frees an
  entry only once all four of its slots are behind the commit pointer.

Abstractions
------------

Each cut below drives a net of the design with a free value in every cycle,
which keeps every behaviour of the design and adds others. A proof of the cut
model therefore holds for the design. A failing trace of it can be spurious,
so the search for traces cuts less.

.. list-table::
   :header-rows: 1

   * - Net
     - In
     - Why nothing is lost
   * - CRC verdicts (``crc_ok``, E4)
     - every job
     - They are the engine's only output that is read. The rules read them
       only at the positions of control words, and the CRC field of each
       control word sets its verdict either way, so the free verdict is also
       close to what the link can do.
   * - read data of both context register files
     - every job
     - Any word that was written is among the free values.
   * - context word at E2 (``read_context``)
     - proofs and cover
     - It is the register file's word or 0, both among the free values. The
       valid bits, the write queue and the register files then leave the
       cone.
   * - owed flags (``owed``)
     - proofs and cover
     - Every read of a flag, including the drain's pick, takes a free value.
       The count of owed terminators is kept as the design has it.
   * - drain's wait count (``pick_wait``)
     - proofs and cover
     - The design's counts (0 to 128) are among the free values, so the
       drain can be overdue in any cycle. From reset the design needs 128 cycles to
       get there, beyond the covers' search of 24.

The words of the link need no cut, since they are free inputs already. With
the verdicts free, only the control fields of the control words (type, SOP,
EOP format and channel) reach the checks, and ABC drops the rest of the
datapath from its model.

The clock gates are modelled as the ASAP7 cell (latch and AND) and turned into
enables of the flops behind them.

Invariants
----------

The induction assumes and proves these facts together with the checks, in the
harness (``WINDOW_INVARIANTS``). Here the head is the packer's staged pointer,
the fill is the allocation pointer less the first slot of the head entry, and
a slot's position counts from that first slot through the banks in order.

.. list-table::
   :header-rows: 1

   * - Invariant
     - Statement
   * - banks
     - Neither bank number is 3, and the allocation bank is the head bank
       plus the entries from the head to the allocation pointer, modulo 3.
   * - fill
     - The fill is at most 12 and at least the head's slot in its entry.
   * - placement
     - The fill plus the items of the group at E3 is at most 16, which is
       the window check stated on the pointers.
   * - pending
     - A window slot is pending exactly when its position lies from the head
       up to the allocation pointer.
   * - head entry
     - No slot of the head entry below the head is pending. It follows from
       the pending invariant and is stated on its own for mutant 30 (below).
   * - potential
     - Twice the fill and the items at E3, plus 2 when the carried burst is
       admitted (``carry_admitted``) and 2 more when it holds a full segment
       (``hold_fill`` 2), is at most 32. ``hold_fill`` is never 3.
   * - targets
     - A queued target is younger than four cycles and at most 16 slots below
       the allocation pointer. Unless the head has reached it, it lies at
       most 4 (3 - age) slots past the first slot of the head entry. Queued
       targets are a prefix of the queue, in stream order and with falling
       ages.

Results
-------

Every run is on this machine with the harness as described here, one
process a job, while other jobs shared the machine (Yosys 0.69+post, SBY
0.68, Yices 2.7.0). The load column gives the load average over the run. The
1.1 rows use a copy of the 1.1 sources given through
``WINDOW_PROOF_FILES``, and the limit-14 row a scratch copy of it with
``BACKLOG_LIMIT`` set to 14.

.. list-table::
   :header-rows: 1

   * - RTL
     - Result
     - Deciding job
     - Wall time
     - Load
   * - release 1.1, limit 12
     - proved (exit 0), all covers reached
     - ``kind``, 12 cycles, 40 s
     - 0.9 min
     - 16 to 19
   * - release 1.1, limit 14
     - undecided (exit 2, time-out)
     - none. ``kind`` fails on the potential in the induction step, its
       base case is clean to step 11, ``pdr`` reached frame 19 and ``bmc``
       frame 16
     - 30.2 min
     - 10 to 17
   * - frozen (commit aab438b)
     - fails (exit 1), window check at step 11, all covers reached
     - ``bmc``, 45 s
     - 1.0 min
     - 17 to 18

In the frozen run the script exited 1, so ``make window-proof`` stopped on
it with Error 1.

Release 1.1
-----------

We count the window in half slots, because a data word fills half a segment.
The stager takes one entry (8 halves) a cycle while the fill is at least 4,
and a group brings 8 words. Each data word of an admitted burst takes one
half. A burst that closes on an odd count of halves is rounded up by one,
and the control word that closes it takes no half, so it pays for the
rounding. A group therefore adds no more halves than the stager removes
unless it places a terminator (2 halves). Terminators ahead of a burst are
tested against the backlog. The ones that are not tested are the close
terminators of rules 11 and 12 and the rule-12 terminator of an empty burst
closed in its own group, and each of them gains one half over the control
word that closes its burst.

A group opens at most one burst, since a later burst control word only
closes. So an untested terminator needs one of two layouts, each gaining
one half:

* the group closes a carried burst without words (opened at word 7 of the
  group before) or one cut at BurstMax with EOP at word 0 and opens a burst
  of 7 words, which holds one word back, or
* the carried burst holds one word, the group adds 6, and word 6 opens an
  empty burst that word 7 closes with EOP.

We went through the 6561 layouts of a group (data word, idle control word or
burst control word at each position, with and without EOP at the closing
words) for every state of the carried burst, in a scratch script outside the
project. With an admitted burst open, the held halves and what untested
groups can still gain through it (the two layouts above, one after the
other) come to 2 when it holds no word or one (0 + 2 or 1 + 1) and to 4 when
it holds two (2 + 2). Without one they gain nothing. That gives the potential
of the invariants table. An untested group never raises it while the fill is
at least 4, and with a smaller fill the window is far from its bound.

A burst tested at the limit has a backlog plus close terminator of at most 12
slots from the head, so after the stager has taken the head entry the window
from the next entry holds at most 9 slots plus the head's slot in its entry
(at most 3) ahead of the burst's own items. The terminator is one of those 9.
The burst's segments, its held words and its 2 halves of credit come to at
most 8 halves (7 words, or 6 words held as a full segment). The potential
after a tested burst is therefore at most 2 (9 + 3) + 8 = 32, and with it
the fill plus the items at E3 stays within 16. A drain is tested at 8 and
stays far below.

The bound is reached. With the potential bound lowered to 31 (a scratch copy
of the harness), the base case fails at step 7: a burst tested at a backlog
of 12 while the head was at slot 3 of its entry leaves a fill of 10, 4 items
at E3 and an admitted burst with a full held segment, 28 + 4 = 32 halves. The
induction needs 7 cycles. With ``--depth 7`` the ``kind`` job proves the
checks in 25 s, and with ``--depth 5`` its induction fails on the potential.

The model has no adder wider than 32 bits (Yosys ``stat -width`` after the
script's passes), so no 64-bit sum is in the cone, and Yices serves. We ran
the same job on z3 as well, from the model that ``make eco-window-proof``
wrote, since it is the slower but safer solver. With 7 cycles it proved the
checks (base case 21 s, induction 4.2 minutes). With 12 cycles its
induction step passed in 8.1 minutes, and we stopped its base case in step
11 after 50 minutes, so that run alone decided nothing.

The earlier statements below, tried in scratch copies of the harness with
the ``kind`` job alone, each missed part of this count. Here ``W`` is the
allocation pointer plus the items at E3 less the head, and ``h`` is the
packer's held word count.

.. list-table::
   :header-rows: 1

   * - Statement
     - Base case
     - Induction
   * - the writer's backlog is at most 17
     - fails at step 7
     - not reached
   * - ``W`` at most 14, or at most 15
     - fails at step 7, or at step 8 (the trace below)
     - not reached
   * - the E2 decode is consistent: ``h`` at most 2, the carried words at
       most 8 and not past the opening word, the opening position plus the
       opened words at most 7
     - holds to step 11
     - never the failing assertion, but the placement invariant still fails
   * - the fill plus the items at E3 plus 1 for a held segment is at most 16
     - holds to step 11
     - fails on the statement
   * - in half slots, twice the fill and the items at E3 plus ``h`` is at
       most 32, or 33, with or without 1 for an open empty burst and 1 of
       credit for an open admitted burst
     - holds to step 11
     - fails on the statement or on the placement invariant

The window reaches its bound 8 cycles after reset in the base case
(notation as in the frozen trace below).

.. code-block:: text

   step  group                    head  alloc  items at E3
     1   i0 bs0@254 . . . . . .   0     0      0
     2   . . . . . . . b0@254     0     0      0
     3   bs8@254 . . . . . . .    0     0      0
     4   bs0@126 . . . . . . .    0     0      3
     5   . . . . . . b0@126 i8    0     3      6
     6   . . . . . . . i0         3     9      5
     7   -                        4     14     5
     8   -                        8     19     5

In cycle 8 the fill is 11 and the group at E3 holds 5 items, 16 in all, with
no burst open, so the potential is 32 there too. The context saw a backlog of
12 in cycle 6, which passed the test, and 19 in cycle 7, where the group (an
empty burst closed with EOP, rule 12) is not tested.

Mutant 30 sets ``2'(s) >= head_ptr[1:0]`` to 1 in the packer's
``stage_mask``, which changes the design only while a slot of the head entry
below the head is pending. The head entry invariant excludes that in every
reachable state, so the proof shows the mutant equal to the RTL. A scratch
copy of the 1.1 sources with the mutant passes the proof too (``kind``, 12
cycles, 45 s, 1.0 min wall time, all covers reached). The invariant fails on
a bad input: in a scratch copy whose stager never clears a staged slot 0,
the ``kind`` base case fails at step 5 on it and on the pending invariant.

With the limit at 14 the tested burst can leave more than the potential
allows. The induction trace admits a burst at a backlog of 14 and reaches a
fill of 10, 5 items at E3 and a held full segment, 34 halves. The base case
finds no failure to step 11, and neither ``pdr`` nor ``bmc`` decided within
the 30 minutes, so the margin above 12 is not known. We did not look for the
largest limit that keeps the window.

Engines without invariants
--------------------------

Beside the work on the potential we ran ABC's engines alone (yosys-abc of
Yosys 0.69+post) on the AIGER that SymbiYosys writes for the ``pdr`` job,
with the assumptions folded into the outputs. After signal correspondence
(``&scorr``) the proof model of the 1.1 RTL has 535 latches and 8,232 AND
nodes, and only the control fields of the link words reach the checks. In
scratch builds three further cuts are sound for these checks: the E1
registers (a copy of the free link input), ``room_base`` with the owed count
(they reach only the room tests, and the read pointer's assumption then
matters to the allocation check alone), and the channels of the history.
With all three the model has 333 latches, and on the frozen RTL it still
fails in frame 9.

None of these runs decided the 1.1 proof, and none found a failing check.
Each was stopped, so each gives a bound only, one process a run at a load
of 6 to 21:

.. list-table::
   :header-rows: 1

   * - Engine and model
     - Reached
     - Wall time
   * - ``bmc3``, search model (1,084 latches)
     - no failure in 17 cycles
     - 43 min
   * - ``pdr -n -c``, proof model, all checks
     - frame 24
     - 24 min
   * - ``pdr -n -c``, three more cuts, window check alone (270 latches)
     - frame 45
     - 53 min
   * - ``pdr -n -c``, two more cuts, target and E8 checks (368 latches)
     - frame 29
     - 65 min
   * - ``dprove``, ``&gla`` then ``pdr``, ``pdr -t``, ``int``
     - undecided
     - 3 to 48 min
   * - ``&vta``
     - ABC stopped on an internal assertion
     - 1 min

PDR's clause counts kept growing in every run. So the script's ``pdr`` job
is kept as a second opinion, and the ``kind`` job with the invariants is
what decides.

Frozen RTL and trial patch
--------------------------

An earlier trial change of rule 6 (every burst that rules 2 and 5 would
admit is refused while more than 16 slots wait) passed the proof, in the
``kind`` job over 12 cycles in 60 s (1.2 min wall time), with all covers
reached. It is not the rule of release 1.1.

On the frozen RTL the induction's base case fails too, on the potential at
step 8 (on the placement invariant at step 9 before the potential was
added), and in an earlier run that waited for it the ``pdr`` job was still
undecided at frame 19 after 28 minutes. The trial patch runs used the
harness before the potential was added and were not repeated. On the trial
patch the induction also passes over 8 cycles, in 30 s. With the fill bound
lowered to 11, or the target bound to 4 (2 - age), the base case fails on
that invariant at step 9 or 6 (a scratch copy of the harness), so both bounds
are reached. PDR alone did not prove it. We
stopped a single-output run of ABC on the proof model at frame 9, undecided
after 10 minutes.

The trace on the frozen RTL plays 7 groups on channel 254 after the reset
cycle. Each row is one cycle and its group, first word on the left: ``.`` is
a data word, ``b`` a burst control word, ``s`` its SOP and the EOP format in
hex before the channel, ``-`` no valid group. The CRC column gives the
verdicts of the group's control words, which come four cycles later, and
head, allocation pointer and backlog are the values in that cycle.

.. code-block:: text

   step  group                    CRC        head  alloc  backlog
     1   bs0@254 . . . . . . .    bad        0     0      0
     2   . . . . bs0@254 . . .    good       0     0      0
     3   bs0@254 . . . . . . .    bad        0     0      0
     4   bs0@254 . . . . . . .    good       0     0      6
     5   bs1@254 . . . . . . .    bad        0     3      9
     6   bs0@254 . . . . . . .    bad        3     8      11
     7   . . . . . . b0@254 b8@0  bad, bad   4     13     15
     8   -                                   8     18     16
     9   -                                   12    23     20
    10   -                                   16    28     17
    11   -                                   20    33     13

It is the fault of the record "Packer window overflow", shorter. Every SOP
after the first comes while the packet of channel 254 is open, so each burst
takes a rule-1 terminator while the backlog stays within 16. Five of the
groups fail their CRC, and their bursts still take slots. The sixth word of
the last group opens an empty burst that the seventh closes with EOP, whose
terminator of rule 12 the frozen rule 6 does not hold back. In cycle 10 the
group enters the window with 12 slots waiting from the head entry, and its
fifth item lands on slot 2.0, which the stager has not reached. No context
word has been written yet, so the free read data of the register files is
never used, and no terminator is owed. The trace therefore needs neither cut
of the proofs.

Release 1.2 derivative at depth 32
----------------------------------

The derivative ``ilkn_rx_fifo32`` has release 1.1's ``rx_pipeline`` with
``FIFO_DEPTH`` 32. Its pointers count 8 bits of slots, the read pointer 6
bits of entries, and the FIFO holds 128 slots, half of what ilkn_rx has. The
window of three entries, the backlog limit of 12 and the potential of 32
halves do not depend on the depth, so the three checks keep the invariants
of the section "Invariants" unchanged. Only the widths in the harness and
the FIFO size follow ``FIFO_DEPTH``, which the script takes as
``--fifo-depth`` and the make targets pass from their own ``FIFO_DEPTH``.
``make window-proof`` and ``make eco-window-proof`` therefore build the same
models at depth 64 as before. On the release 1.1 copy, Yosys ``stat`` gives
the same cell counts for the three models with the old and the new harness.

``make -f fifo32/fifo32.mk window-proof`` runs the proof on the derivative's
sources (``build/fifo32/src``), and CI runs it after ``make
eco-window-proof``. We ran the three targets one after the other, one
process a job, while other jobs loaded the machine:

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Deciding job
     - Wall time
     - Load
   * - derivative, depth 32
     - proved (exit 0), all covers reached
     - ``kind``, 12 cycles, 45 s
     - 1.0 min
     - 19
   * - release 1.1, depth 64
     - proved (exit 0), all covers reached
     - ``kind``, 12 cycles, 40 s
     - 0.9 min
     - 19 to 20
   * - frozen, depth 64
     - fails (exit 1, make stops with Error 1), window check at step 11,
       all covers reached
     - ``bmc``, 35 s. The ``kind`` base case fails on the potential at
       step 8
     - 0.8 min
     - 19

The depth-64 runs give the answers of the section "Results".

The allocation check
~~~~~~~~~~~~~~~~~~~~

With 128 slots the writer's check ("allocation pointer passed the read
pointer plus the depth") has its smallest margin, so we took it up here.
The room invariants of the section "Not checked" carry over with the FIFO
size as ``SLOTS``. What they need from the context is the owed margin. For
each verdict of the two bursts in flight, the owed count, plus one for each
of those bursts that owes a terminator and less one for each that took one,
is at least 0, and the owed count is at most 256. The first part is what
rule 6 relies on when it subtracts the owed count from the room.

Counting 256 owed flags inside the induction is what stalled the earlier
attempts, and it stalled again on the context alone. Yices over 2 cycles,
with the flags replayed as in the earlier harness, was stopped in the last
induction step after 30 minutes, and over 1 cycle, with the sum in 16
groups, after 6 minutes. So the margin is now argued in three parts:

1. The ``owed`` job proves by induction, on ``channel_context`` alone with
   every input free and the register files cut, that each update of the
   flags turns one flag in the direction of the count. At a verdict a burst
   owes only on a clear flag and takes only from a set one, the drain
   clears only a set flag and never the channel of a verdict in the same
   cycle, and no burst both owes and takes. Replaying the owe and take flags
   of the bursts in flight on the flags, oldest first, sets only clear flags
   and clears only set ones, in every verdict case. The harness is
   ``owed_bounds``, with the invariants of the history and stage flags that
   the induction needs.
2. By hand: the count and the flags are cleared together by reset and
   flush, and the updates of a cycle fall on distinct channels, each moving
   one flag and the count by one in the same direction. So the owed count
   always equals the number of set flags, at most 256. The replay of part 1
   gives another set of flags, whose number is the owed count plus the
   changes in flight, so that sum is at least 0.
3. The ``kind`` job proves the four checks on ``rx_pipeline`` with the owed
   flags cut, as in the other proofs, and the margin assumed
   (``owed_margin``). Every behaviour of the design meets the margin, so
   the cut model with the assumption still holds all of them.

``make -f fifo32/fifo32.mk alloc-proof`` runs the ``kind``, ``bmc`` and
``cover`` jobs with the checks ``window,target,e8,alloc``, and adds the
``owed`` job, which must pass as well. The cover job has two more corners
there, a burst that takes an owed terminator while the count is 1 and a
FIFO level of 48 slots, so that the assumption is seen to leave both. The
target exits 0 only when ``kind``, ``owed`` and every cover pass. It stays
outside CI because of part 2.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``alloc-proof``, derivative, depth 32
     - proved (exit 0) under the owed margin, ``kind`` over 12 cycles in
       75 s, ``owed`` over 12 cycles in 45 s, covers reached 6 of 6, and
       ``bmc`` stopped at frame 12 with no failure, 1.6 min wall time at a
       load of 19 to 20
   * - the same with ``--depth 8`` (before the two covers were added)
     - proved, ``kind`` in 50 s, ``owed`` in 20 s
   * - ``alloc-proof`` on the release 1.1 copy, depth 64
     - proved (exit 0) under the owed margin, ``kind`` in 90 s, ``owed``
       in 40 s, covers reached 6 of 6, ``bmc`` stopped at frame 12, 1.7 min
       wall time
   * - scratch copy whose check allows 24 slots
     - fails (exit 1), the allocation check at step 10 of the ``kind``
       base case with 25 slots allocated, 0.8 min wall time. At 40 slots
       the base case holds to step 11 and the induction fails on the check
       (exit 2)
   * - scratch copy with ``RESERVE`` 16 (rule 6 holds back 16 slots)
     - undecided (exit 2), ``kind`` fails the room invariant in the
       induction step after 20 s, with ``--depth 8``
   * - scratch copy whose drain ignores the bursts in flight (``pick_busy``
       0)
     - undecided (exit 2), the ``owed`` base case fails at step 5 on the
       check that the drain and the verdict take different channels, after
       5 s

The count bound matters at depth 32 alone. Rule 6 forms the spare room in
``$clog2(FIFO_DEPTH) + 5`` bits, 10 at depth 32. Before the bound was part
of the margin, the induction let the count fall from 1 to 511 through
updates of free flags, and the spare room of 15 slots less 18 less 511
wrapped to +510, so a burst was admitted with no room. In the design the
count stays within 256 and the spare room at -274 or above, so no sum
wraps. At depth 64 the same count gives -514 in 11 bits, which does not wrap
either.

Part 2 was not checked by a tool. A small model of it alone (256 flags and
a count, per cycle a clear of a set flag and a set of a clear one, and the
count equal to the number of set flags, by induction over one cycle) was
undecided by every engine we tried, and we stopped each run:

.. list-table::
   :header-rows: 1

   * - Count in the model
     - Engine and run time before the stop
   * - sum in 16 groups of 16
     - Yices 3.5 min, z3 1.5 min, PDR of ABC 1.5 min
   * - sum as one chain
     - Yices 2 min
   * - a count per group kept as state
     - Yices 1 min
   * - the set flags below each channel kept as state
     - Yices 30 min, z3 10 min, PDR 10 min (frame 7)
   * - the step alone in linear integer arithmetic
     - z3 10 min, Yices 10 min

With the set flags below each channel kept as state, the same model with
fewer flags is proved by Yices: 16 flags at once, 64 flags in 28 s and 128
flags in 4.0 minutes, while 256 flags were still open after 30 minutes. A
tool proof of part 2 on the design would add such counts to the ``owed``
harness, which at this growth needs runs of an hour or more, or an engine
that reasons about counts, such as a solver with cardinality constraints or
a proof assistant. Until then the allocation check is proved by the tools
under the owed margin, and the margin rests on part 2.

Release 1.3
-----------

Release 1.3 takes the owed count out of rule 6 and drains owed
terminators in any group, ahead of the burst that the group opens (record
"Release 1.3"). A first version let the drain go beside an admitted burst
opened in the same group, and the ``kind`` job of the window proof then
failed: a group could set aside seven items. The drain now waits a cycle
beside an opening and refuses that burst, so a group never sets aside a
drained terminator and an admitted burst of its own, and the window, the
commit target and commit by ``n + 8`` prove as before. With no owed count
in the room, the allocation check needs no owed margin, the ``owed_margin``
assumption and its harness are gone, and the step that was argued by hand
has nothing left to argue. The ``owed`` job stays and proves, on the
context alone, that each update of the owed flags turns one flag. CI now
runs ``make alloc-proof`` at both depths beside the window proofs.

Runs on commit a928604's sources (``make window-proof``, ``make
alloc-proof`` and the same through ``fifo32/fifo32.mk``), one after the
other beside two layouts:

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``window-proof``, depth 64
     - proved by ``kind`` over 11 steps in 25 s, covers 6 of 6
   * - ``window-proof``, depth 32
     - proved by ``kind`` in 20 s, covers 6 of 6
   * - ``alloc-proof``, depth 64
     - proved by ``kind`` in 45 s, ``owed`` passed in 50 s, covers 6 of 6
   * - ``alloc-proof``, depth 32
     - proved by ``kind`` in 35 s, ``owed`` passed in 50 s, covers 6 of 6

Release 1.4
-----------

Release 1.4 takes the drain out of groups that open a packet burst and
refuses a burst for it only once it is overdue, 128 cycles after its last
write. The cover of a refusal while the backlog holds the drain then needs
those 128 cycles from reset, beyond the search, so the wait count is cut in
the proofs and the cover (table above). The cut keeps every count that the
design reaches, so the proofs still hold for the design.

Runs on commit 0d1c2d0's sources with the cut:

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``window-proof``, depth 64
     - proved by ``kind`` over 11 steps in 30 s, covers 6 of 6
   * - ``window-proof``, depth 32
     - proved by ``kind`` in 20 s, covers 6 of 6
   * - ``alloc-proof``, depth 64
     - proved by ``kind`` in 50 s, ``owed`` passed in 60 s, covers 6 of 6
   * - ``alloc-proof``, depth 32
     - proved by ``kind`` in 40 s, ``owed`` passed in 55 s, covers 6 of 6

Not checked
-----------

* Up to release 1.2 the writer's check "allocation pointer passed the read
  pointer plus the depth" was proved by the tools only under the owed
  margin, whose counting step was argued by hand (section "Release 1.2
  derivative at depth 32"). With the owed flags kept and counted in the
  induction, neither the four checks over 8 cycles finished (Yices stopped
  after 42 minutes, z3 after 22), nor did the owed invariants alone. Release
  1.3 removed the need (section "Release 1.3").
* The context's check "two closes left for the one-entry queue" is not part
  of the proof.
* Only ``FIFO_DEPTH`` 64 and 32, and mission mode. Scan shift and the
  block's other clock domains are outside ``rx_pipeline``.
* The trace above comes from the model with the CRC and register-file cuts.
  We did not play it in the simulator, and its CRC fields were not worked
  out. The case ``window_overflow`` of the bench shows the same fault on the
  whole design.
* The potential is derived for the limit of 12. At 14 the proof is
  undecided (above).
* Release 1.0's RTL fails the proof, as it must. CI runs the proofs on the
  sources of release 1.4.
