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
burst control word in a group flagged as a protocol error) the proof is not
decided yet: the induction fails on the placement invariant, and no trace
of a failing check has been found. Release 1.1 is not proved by this record.

The set-up
----------

``make window-proof`` proves the checks on the RTL files that
``WINDOW_PROOF_FILES`` lists (``rtl/`` by default), so the same target runs on
a patched copy. It builds the design with Yosys under a small harness and runs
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
   * - targets
     - A queued target is younger than four cycles and at most 16 slots below
       the allocation pointer. Unless the head has reached it, it lies at
       most 4 (3 - age) slots past the first slot of the head entry. Queued
       targets are a prefix of the queue, in stream order and with falling
       ages.

Results
-------

Every run is on this machine, one process a job, while other jobs kept the
load between 10 and 13 (Yosys 0.69+post, SBY 0.68, Yices 2.7.0). The 1.1
rows use a copy of the 1.1 sources given through ``WINDOW_PROOF_FILES``.

.. list-table::
   :header-rows: 1

   * - RTL
     - Result
     - Deciding job
     - Wall time
   * - frozen (commit aab438b)
     - fails, window check at step 11, all covers reached
     - ``bmc``, 40 s
     - 0.9 min
   * - release 1.1, limit 12
     - undecided (exit 2)
     - none, ``kind`` fails on the placement invariant
     - 1 min
   * - release 1.1, limit 14
     - not run
     -
     -

The frozen row was run again after the 1.1 runs, with the script and harness
as described here, and ``make window-proof`` stopped with exit 1.

Release 1.1
-----------

On the 1.1 RTL with the limit at 12, the ``kind`` job's base case finds no
failure up to step 11, and the induction step fails on the placement
invariant (the fill plus the items at E3 is at most 16) over 12 cycles. The
BMC job alone (``--engines bmc --bmc-depth 20``, search model) found no
failure through 17 cycles, which took 32 minutes, and we stopped it in cycle
18. A BMC of the same model whose first six cycles were fixed to the inputs
of the reset trace below found none through 19 cycles in 18 minutes. PDR
alone was still undecided at frame 21 after 33 minutes, when we stopped it.

The induction traces all start with the window at its bound and then feed
groups that rule 6 never tests (no terminator ahead of the burst). Such
groups bring four slots a cycle, which the stager matches, so the window
stays full for the whole trace. The last group adds one slot more than the
stager writes, either through the rounding of a burst that closes with an
odd word count (held half segment plus the group's words) or through a
terminator of rule 12 after an empty burst. The two steady patterns of that
kind that we worked out by hand (a burst of 14 or of 13 words, then an empty
burst closed with EOP) come out at exactly four slots a cycle, so the surplus
looks like a transient. Whether a transient can follow a full
window in a reachable state is the open question. A full window is reachable:
in the base case of the proof model the window reaches its bound 8 cycles
after reset (notation as in the frozen trace below).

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

In cycle 8 the fill is 11 and the group at E3 holds 5 items, 16 in all, so
the placement invariant holds with no slot to spare. The context saw a
backlog of 12 in cycle 6, which passed the test, and 19 in cycle 7, where the
group (an empty burst closed with EOP, rule 12) is not tested.

Before writing invariants for the 1.1 rule we tried these statements in
scratch copies of the harness, each with the ``kind`` job alone. None of them
is in the harness, because none made the induction pass. Here ``W`` is the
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
     - fails at step 7, or at step 8 (the trace above)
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

The traces of the last two rows keep the potential at its bound with untested
groups and then add one half slot in a group that closes an empty burst with
EOP and opens a 7-word burst. A bound that survives this has to count, in
half slots and across E2, the held words, the words of the open burst and
the terminators of rules 11 and 12 still pending in the context's history.
We did not get there. Without a counterexample we also did not look for the
largest limit that keeps the window, and the limit-14 copy was not run,
since its run only measures the margin of a working 12 proof.

Frozen RTL and trial patch
--------------------------

An earlier trial change of rule 6 (every burst that rules 2 and 5 would
admit is refused while more than 16 slots wait) passed the proof, in the
``kind`` job over 12 cycles in 60 s (1.2 min wall time), with all covers
reached. It is not the rule of release 1.1.

On the frozen RTL the induction's base case fails too, on the placement
invariant at step 9, and in an earlier run that waited for it the ``pdr`` job
was still undecided at frame 19 after 28 minutes. On the trial patch
the induction also passes over 8 cycles, in 30 s. With the fill bound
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

Not checked
-----------

* The writer's check "allocation pointer passed the read pointer plus the
  depth" is not proved. With ``--checks window,target,e8,alloc`` (through
  ``WINDOW_PROOF_FLAGS``) the induction fails, because a proof needs
  invariants that tie the 18 slots that rule 6 keeps for an open burst to the
  words the burst can still bring, and the owed count to the drains. We did
  not write them. BMC of that check alone, on the trial patch and the proof
  model, found no failure in 20 cycles before we stopped it after 25 minutes.
* The context's check "two closes left for the one-entry queue" is not part
  of the proof.
* Only ``FIFO_DEPTH`` 64 and mission mode. Scan shift and the block's other
  clock domains are outside ``rx_pipeline``.
* The trace above comes from the model with the CRC and register-file cuts.
  We did not play it in the simulator, and its CRC fields were not worked
  out. The case ``window_overflow`` of the bench shows the same fault on the
  whole design.
* The window, target and E8 checks are not proved on the release 1.1 RTL
  (above), and no trace was played in the simulator for it.
* The proof runs in about a minute, so it fits the CI budget, but it fails on
  ``rtl/`` and therefore stays out of CI until the 1.1 sources replace it
  and the proof passes on them.
