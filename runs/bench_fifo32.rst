Bench at FIFO depth 32
======================

``ilkn_rx_fifo32`` is release 1.1's function with a commit FIFO of 32
entries (128 segment slots) in place of 64. Its testbench, the bench's
model, the reference model and the case generator are release 1.1's,
changed by the derivative's patch (``fifo32/ilkn_rx_fifo32.patch``) and run
from the patched copy in ``build/fifo32/src``. The release's own bench is
unchanged.

What changed for depth 32
-------------------------

The bench package now holds the depth as ``FIFO_ENTRIES`` (32), with
``FIFO_SLOTS`` (four slots an entry) and ``ADMIT_ROOM`` (BurstMax in
segments and two terminators, 18) derived from it, and the bench's model
takes its free space and reservation from them. The reference model holds
the same depth as ``FIFO_DEPTH``. Every fill of the bench is computed from
these, so the literals that assumed 64 entries are gone. The reset value of
``HW_THRESHOLD`` (20) and the ID (``IL32``) are constants of their own,
because neither follows from the depth.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (64 entries)
     - ``ilkn_rx_fifo32`` (32 entries)
   * - free segments after a reset
     - 256
     - 128
   * - ``HW_THRESHOLD`` after a reset, top of its range
     - 48, 64
     - 20, 32
   * - ``ID``
     - 0x494C_5258
     - 0x494C_3332
   * - workload window, 9-, 32- and 7-word bursts (``clk_rx`` cycles)
     - 571, 1,179, 571 (60% of ``(D - 8)`` over the net fill)
     - 197, 407, 197 (80% of ``T``)
   * - bursts admitted in the exact fill of ``overflow``
     - 19
     - 11
   * - bursts before the boundary fills of ``overflow``
     - 17 (208 segments waiting)
     - 9 (80 segments waiting)
   * - 32-word bursts of the owed-terminator fill
     - 22
     - 14
   * - traffic with credits withheld after ``rst_core_n`` (``resets``)
     - until 100 segments wait, link running
     - until 64 segments wait, then the link pauses
   * - random credits in ``resets``
     - 70 in 100 cycles
     - 90 in 100 cycles
   * - ``HW_THRESHOLD`` written in ``resets``
     - 20 + step, 40 + step
     - 4 + step, 25 + step

The workload's windows follow the specification, section "100%-valid
windows": ``T = (D - 4.5 - L0) / net fill`` with ``L0`` at 13 entries,
which gives 232 ns for 7- and 9-word bursts and 479 ns for 32-word bursts,
and each window lasts 80% of that.

Two fills of the ``resets`` run had to shrink. At 64 entries the FIFO took
100 segments and another 60 cycles of traffic with credits withheld, and at
32 it refused a burst that this run's model (which takes every burst to
find room) expected. The same happened with random credits at 70 in 100
cycles, which at times drain more slowly than 72% traffic fills (seen at
seed 2, ``OVERFLOW_DROPS reads 1, expected 0``).

The case files are regenerated with ``python3 model/gen_cases.py`` (depth 32
by default, ``--depth`` for another), whose command stands in the first
line of each file, as in the release. Their cases and results are the
release's, because the reference model takes every burst to find room. To
keep that true, the generator now stops when a case and the one before it
could together need more than ``4 x depth - 18`` slots ahead of a burst
(``crc_errors`` case 3 needs 80, so ``--depth 16`` stops), and each file
starts with a record of its depth, which the bench checks. Release 1.1's
files (no depth record) and files made with ``--depth 64`` both fail:

.. code-block:: text

   ERROR 52.859 ns: /tmp/cases64/window_overflow.hex: generated for FIFO depth 64, the bench runs at 32
   ERROR 52.859 ns: /tmp/cases_nodepth/window_overflow.hex: no FIFO depth record

New cases
---------

The sign-off takes at most 12 bench runs, and release 1.1 has 11, so the
five new tests share the twelfth run (``+test=high_water,threshold_top,
fill_drops,pointer_wrap,owed_limit``). A run can name several tests
separated by commas, and each after the first starts from a reset with a
fresh model and link. Each test also runs alone (``+test=pointer_wrap``).

.. list-table::
   :header-rows: 1

   * - Test
     - What it checks
   * - ``high_water``
     - ``HW_THRESHOLD`` reads 20 after reset. With credits withheld, 32-,
       7- and 1-word bursts raise the occupancy one entry at a time from 16
       to 19 entries (flag low) and then one slot into the 20th entry, which
       counts whole (77 segments, flag high). Single credits read one full
       entry back (76 segments, flag low), and the flag rises and falls
       again. Each step checks ``FIFO_LEVEL`` exactly and the flag within 8
       ``clk_rx`` edges of the burst (it rose after 2 to 3) or 16 of the
       credit (it fell after 9).
   * - ``threshold_top``
     - ``HW_THRESHOLD`` written to 32 and read back. The FIFO is filled to
       18 free segments, and a 32-word SOP burst behind a rule-1 terminator
       is admitted (127 segments wait); then 12 32-word bursts and 18
       refused continuations fill the last free segments with owed
       terminators (128 segments, never more). At each fill the flag must
       equal ``occupancy >= threshold`` at 32, 33 and 127. The threshold
       goes back to 20 and the FIFO drains.
   * - ``fill_drops``
     - 48 two-burst packets of 9-word bursts at 100% valid with credits
       withheld. Egress sends exactly 16 beats, ``FIFO_LEVEL`` and the
       numbers admitted and refused equal admission by the rule (35 and 31,
       112 segments waiting), ``OVERFLOW_DROPS`` counts every refusal, no
       burst is admitted after a refusal, and once credits return every
       admitted segment and terminator comes out in order. Traffic at 72%
       on the same channels then passes the scoreboard and the counters.
   * - ``pointer_wrap``
     - A burst that starts in each slot of the last entry before the 5-bit
       address wraps (slot 128) and before the 8-bit segment pointers and
       the 6-bit Gray read pointer wrap (slot 256), with ``FIFO_LEVEL``
       exact after each. Exact fills with credits withheld from slots 48,
       176 and 224, so that the allocation pointer wraps with the read
       pointer before the wrap and then both wrap, with ``FIFO_LEVEL``,
       the flag and the admitted count checked at every burst. Then 3,000
       cycles of random traffic and credits, at least 8 wraps required.
   * - ``owed_limit``
     - More than 110 channels owe a terminator, so nothing is admitted
       into an empty FIFO until idle groups drain them (section
       `Owed-terminator limit`_).

Every new test checks each segment at egress in order and in its slot, and
the counters against the model.

At 32 the flag does rise. Admission keeps 18 segments free ahead of a
burst, but the burst then takes up to 17 of them, and owed terminators are
written while one segment is free, so the occupancy reaches the whole
FIFO. With ``HW_THRESHOLD`` at 32 the flag rose both times, and at 33 it
stayed low:

.. code-block:: text

   threshold at the top, admission limit: 110 segments (28 entries) wait, fc_high_water 0 at threshold 32
   threshold at the top, admission limit: 127 segments (32 entries) wait, fc_high_water 1 at threshold 32
   threshold at the top, owed terminators: 128 segments (32 entries) wait, fc_high_water 1 at threshold 32

This agrees with the interface specification, section "High-water flag",
but not with the expectation that 32 lies above what admission lets the
FIFO reach. The value that keeps the flag low at this depth is 33.

Each new test was run against a scratch copy of the derivative's RTL with
one fault planted, to see it fail:

.. list-table::
   :header-rows: 1

   * - Fault
     - Failed
     - Passed
   * - occupancy of the flag in entries rounded down
       (``commit_fifo_wr``)
     - ``high_water``, ``threshold_top``
     - ``fill_drops``, ``pointer_wrap``
   * - four slots more room at admission (``commit_fifo_wr``)
     - ``fill_drops``, ``pointer_wrap``, ``threshold_top`` (the RTL's own
       assertion)
     - ``high_water``
   * - reader's same-entry test without the wrap bit
       (``commit_fifo_rd``)
     - ``threshold_top``, ``overflow``
     - ``high_water``, ``fill_drops``, ``pointer_wrap``, ``workload``

The third fault shows only when the reader is a whole FIFO behind the
commit pointer, which ``pointer_wrap``'s fills (112 segments) do not reach.

Two limits of the bench's model set the shape of the new tests. With
``lazy`` set the model rules on admission from what egress shows, and under
random traffic its commit times then came out up to 0.5 ns later than the
bound, so ``fill_drops`` and ``pointer_wrap`` use it only while bursts can
be refused. It also places the terminator that an SOP owes only where the
FIFO has room, so ``fill_drops`` opens each packet on a channel of its own.
With random packets a second SOP on an owing channel met a full FIFO once
(combined run, seed 3), and the model placed the terminators two slots
early.

Owed-terminator limit
~~~~~~~~~~~~~~~~~~~~~

Admission needs ``free`` of 18 plus the owed terminators, and ``free`` is
at most 128 segments at depth 32, so with 111 or more channels owing a
terminator no burst is admitted, even into an empty FIFO (design review
row R6-5). ``owed_limit`` drives the link into that state and out of it.
Channels 130 to 255 (126 channels) each open a packet with one segment
written. With credits withheld, 32-word bursts fill the FIFO until 11 are
admitted and 16 segments are free, and then a continuation on each of the
126 channels is refused, so each owes its terminator. From there every
group holds a burst control word. A stream of 200 7-word SOP bursts, one a
group, goes on while credits return and egress empties the FIFO, and every
burst of it is refused. Then come 16 steps of one idle group (one
terminator drained), 24 groups of bursts on channels 30 and 31, which are
discarding, so rule 4 drops them with no admission test and no drain, and
four stream bursts. The remaining terminators drain on an idle link, and a
last stream of 120 bursts must be admitted whole.

For this case the bench's model rules on room itself at each opening word,
from ``free = 128 - (allocation - 4 x read)`` against 18 plus its owed
count. The read count is taken from one cycle early to one cycle late, and
a ruling that changes within that range fails as undecided. Every ruling
then has to agree with egress, segment by segment and slot by slot,
including each drained terminator and its channel. The bench also checks
that ``FIFO_LEVEL`` reads 0 and every expected segment has left egress
while the refused stream still runs, that the model's owed count peaks
above 110 and that admission resumes with exactly 110 owed, the admitted
and refused counts of each part, that ``OVERFLOW_DROPS`` counts every
refusal, that each of the 126 packets ends with exactly one terminator,
and the counters and channel statistics against the model.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - peak of channels owing a terminator
     - 126 (limit 110)
   * - refusals counted in ``OVERFLOW_DROPS``
     - 392: 3 in the fill, 126 continuations, 200 of the refused stream,
       63 in the steps
   * - admission resumed
     - first burst of the 16th step, with 110 owed, 460 ``clk_rx`` cycles
       after the refused stream ended
   * - terminators drained on the idle link
     - 110, in cycles 1 to 219 after the last step's burst

The 460 cycles come from the steps (16 of 29 groups), not from the design.
The slots of the partly written entry count against ``free`` as well, so
with 111 to 114 owed the owed count and those slots together stood at 114
in every step, and admission came only at 110 owed with that entry full.
The other three bursts of that step were refused, since the admitted
burst's entry had not been read back yet. On the idle link the drain wrote
one terminator every other cycle, as the interface specification, section
"Packets and channels", states under rule 6.

The figures above are from the combined run
(``+test=high_water,threshold_top,fill_drops,pointer_wrap,owed_limit``,
seed 1) of this sign-off run, in which all 12 bench runs gave BENCH PASS:

.. code-block:: text

   signoff run signoff/ilkn_rx_fifo32.toml --only lock,design,bench -j 4 --out build/signoff/bench32

   N/A   lock         there is no ../shared/lock, so nothing was compared
   PASS  design       14 of 14 items passed, 12 s
   PASS  bench        18 of 18 items passed, 396 s
   figures: bench_rx_group_rate_pct=100 bench_egress_entry_rate_pct=100 bench_commit_latency_max_cycles=6
   SIGNOFF PARTIAL ilkn_rx_fifo32 (not signed off): 2 passed; not applicable: lock; not run: coverage, mutants, ...

Its combined run printed:

.. code-block:: text

   owed limit: peak of 126 channels owing a terminator, limit 110
   owed limit: 392 bursts refused and counted in OVERFLOW_DROPS (200 of the refused stream)
   owed limit: admission resumed with 110 owed, 460 clk_rx cycles after the refused stream ended
   owed limit: 110 terminators drained after the last step, in cycles 1 to 219 after its burst
   owed limit: 524 rulings on room, 914 segments checked

We ran ``owed_limit`` alone in the simulator on two scratch copies with a
bad input. In the first the model's ruling left out the owed count. It
failed with 653 errors, first on undecided rulings from the last
continuation on, then on the refused stream and on each terminator that
egress showed in place of an expected burst:

.. code-block:: text

   ERROR 776.826 ns: owed limit, FIFO drained under a refused stream: OVERFLOW_DROPS reads 274, expected 265
   ERROR 819.465 ns: segment mismatch
       expected chan 255 sop 0 eop 0 err 0 empty 0 data 500dd52d310f94b5f861bd15d388cb0b
       seen     chan 130 sop 0 eop 1 err 1 empty 15 data 00000000000000000000000000000000

In the second the bench took one step fewer (15 idle groups), and the case
failed on its own count:

.. code-block:: text

   ERROR 1693.465 ns: owed limit: steps admitted 0 and refused 60, expected 1 and 59

A first version with the late read count capped only by the allocated
entries called the ruling on the burst after the admitted one undecided,
since it allowed for a read of the entry just allocated. The cap now
leaves out entries allocated in the last 8 cycles.

Results
-------

.. code-block:: text

   signoff run signoff/ilkn_rx_fifo32.toml --only lock,design,bench,coverage,mutants -j 6 --out build/signoff/final32

.. code-block:: text

   PASS  design       14 of 14 items passed, 13 s
   PASS  bench        18 of 18 items passed, 390 s
   PASS  coverage     3 of 3 items passed, 393 s
   PASS  mutants      2 of 2 items passed, 822 s
   figures: bench_rx_group_rate_pct=100 bench_egress_entry_rate_pct=100 bench_commit_latency_max_cycles=6
   SIGNOFF PARTIAL ilkn_rx_fifo32 (not signed off): 4 passed; not applicable: lock; not run: gatesim, ...

All 12 runs gave BENCH PASS, in 10.1 s of simulation together. The lock
group had no locked copy to compare in this working folder. The workload
run of the same sign-off run printed:

.. code-block:: text

   100% valid window of 9-word bursts: 197 clk_rx cycles, occupancy 11 entries before, largest 24
   100% valid window of 32-word bursts: 407 clk_rx cycles, occupancy 12 entries before, largest 26
   100% valid window of 7-word bursts: 197 clk_rx cycles, occupancy 9 entries before, largest 25
   801 window groups, 801 delivered; 491 beats in 491 cycles with entries waiting; 1002 bursts timed
   FIGURE rx_group_rate_pct 100.00
   FIGURE egress_entry_rate_pct 100.00
   FIGURE commit_latency_max_cycles 6

The occupancy is the bench model's count of whole entries from the read
pointer (as ``clk_rx`` sees it) to the allocation pointer. Less the net fill
of each window (11.6 entries at 80% of ``T``), the largest values give a
standing occupancy of 12.4, 14.4 and 13.4 entries, close to the estimate of
13. The fullest window came within 1.5 entries of the first refusal at
27.5, so the workload has little margin at this depth. Coverage was 99.71%
of lines (1,373 of 1,377) and 99.14% of branches (463 of 467). The four
points not reached are those of release 1.1: the scan-mode arms of
``flush_ctrl``, the write of a ``clk_rx`` register other than
``HW_THRESHOLD`` in ``apb_rx_regs``, and the saturated write backlog in
``commit_fifo_wr``.

Other seeds were run in a scratch build of the same bench in Verilator,
with the sign-off's options: ``workload`` at seeds 2 to 9 (100%, 100% and a
commit latency of 5 or 6 each time), ``protocol_random`` from seeds 4, 7, 10
and 13 (three rounds each), the run of the four new tests at seeds 2 to 6,
``overflow``, ``resets`` and ``apb`` at seeds 2 to 4, and the other six
tests at seeds 2 and 3. All 38 runs passed, and so did ``fill_drops`` alone
at seeds 1 to 12.

Mutants
-------

The main draw caught 28 of 30 mutants (93.3%, bar 85%) and the control
draw 18 of 20 (90%, bar 70%). Release 1.1's bench caught 29 of 30 and 18 of
20 of its own draw. Four survive:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Verdict
   * - 13 (main)
     - bit 29 of the write data of the CRC-error statistics, channels 128
       to 255, stuck at 0
     - survivor, unreachable in a bench run
   * - 30 (main)
     - ``2'(s) >= head_ptr[1:0]`` stuck at 1 for slot 2 in the packer's
       ``stage_mask``
     - survivor, as in release 1.1
   * - 91 (control)
     - bit 0 of ``hist_age[3] + 2'd1`` stuck at 0
     - proved equal at depth 32
   * - 97 (control)
     - Q of ``hist_age[10]`` (``hist_age[5]`` bit 0) reads 0
     - proved equal at depth 32

Mutant 13 is new with this draw. The statistics are 64-bit counters that
add one CRC error a close, so bit 29 is first written as 1 after 2^29
errors on one channel, which no run of a few microseconds reaches. It is a
long counter of the kind that the bars allow for, and we left it.

Mutants 91 and 97 are release 1.1's, at the same places (read off the
mutated netlist: select bits 91 and 97 sit on ``_04332_ + 1`` and on Q bit
0 of ``_04334_``, the entries 3 and 5 of ``hist_age``). Their proof in
record "Mutant equivalence" was made at depth 64, and
``tools/mutant_equiv.py`` still elaborates ``rx_pipeline`` at that depth
whatever ``--rtl`` names. We ran a scratch copy of the script with
``FIFO_DEPTH`` set to 32 in its two places, on the derivative's RTL:

.. code-block:: text

   python3 build/sim/mutant_equiv32.py build/equiv32/m91 --only mutant91 wrong91 --steps invariant --threads 1 --invariant-seconds 300 --pdr-seconds 600 --rtl build/fifo32/src/rtl
   python3 build/sim/mutant_equiv32.py build/equiv32/m97 --only mutant97 --steps invariant --threads 1 --invariant-seconds 300 --pdr-seconds 600 --rtl build/fifo32/src/rtl

   mutant91   expected equal  got equal
   wrong91    expected invariant refuted got invariant refuted
   mutant97   expected equal  got equal

The model of the proof had ``fifo_wr_addr`` of 5 bits and ``fifo_level`` of
8, so it was the depth-32 pipeline, and the false invariant of ``wrong91``
was refuted as before. Mutants 91 and 97 are therefore proved equal to the
derivative's RTL at the ports of ``rx_pipeline``, under the assumptions of
that record. The script in ``tools/`` itself is unchanged, so a depth option
there is still to be added.

Mutant 30 stays a survivor. Release 1.1 holds it equal through the window
proof on ``rx_pipeline``, which was run at depth 64 only.

Not run
-------

No gate-level run, layout or timing of the derivative was made here, and
the bench ran in Verilator only, as the sign-off runs it. Mutant 30 was not
proved at depth 32, since the window proof that makes it equal in release
1.1 (record "Window and commit bounds", section "Release 1.1") was run at
depth 64 only. No test checks the flag's timing against a bound tighter
than 8 ``clk_rx`` edges after a burst and 16 after a credit. The lock
check had nothing to compare.

Survivors followed up
---------------------

We came back to the two survivors of the main draw. Mutant 30 is now
proved equal at depth 32, and mutant 13 stays a survivor, because the only
short test we found for it is one that the sign-off refuses. The bench is
unchanged, so the mutant check above was not run again.

Mutant 30
~~~~~~~~~

The window proof of release 1.1 settles mutant 30 with its head entry
invariant (record "Window and commit bounds", section "Release 1.1"), and
we ran the same proof at depth 32. A scratch copy of the derivative's RTL
(``build/fifo32/src/rtl``) took the mutant's change to ``stage_mask`` by
text, and a second copy took the faulty stager of that record, which never
clears a staged slot 0. The unchanged RTL ran as the control. Each run used
the file list of ``make -f fifo32/fifo32.mk window-proof`` with the RTL
folder replaced, and two engines at most:

.. code-block:: text

   python3 formal/window_proof.py --folder build/wp32/proof_m30 --fifo-depth 32 --engines kind,cover build/wp32/rtl_m30/...
   python3 formal/window_proof.py --folder build/wp32/proof_stuck0 --fifo-depth 32 --engines kind build/wp32/rtl_stuck0/...
   python3 formal/window_proof.py --folder build/wp32/proof_control --fifo-depth 32 --engines kind,cover build/fifo32/src/rtl/...

.. list-table::
   :header-rows: 1

   * - RTL
     - Result
     - Depth 64 (release 1.1)
   * - mutant 30
     - proved (exit 0), ``kind`` 12 cycles in 50 s, 4 of 4 covers reached
     - proved, ``kind`` 12 cycles, 45 s
   * - stager that keeps slot 0 pending
     - exit 2, ``kind`` base case fails at step 5 on the pending and the
       head entry invariants (``window_bounds.sv`` lines 168 and 169)
     - base case fails at step 5 on the same two
   * - unchanged derivative
     - proved (exit 0), ``kind`` 12 cycles in 45 s, 4 of 4 covers reached
     - proved, ``kind`` 12 cycles, 40 s

The head entry invariant holds in every reachable state of the derivative,
and in those states the mutant stages the same slots as the RTL, so mutant
30 is equal to the derivative's RTL at depth 32. Its entries in the mutant
equivalence script (the trace after a window overflow) were not run here,
as they were not on release 1.1.

Mutants 91 and 97 with the depth option
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``tools/mutant_equiv.py`` now takes ``--depth`` (64 by default) and gives
it to both places that elaborate ``rx_pipeline``. At the default the
command line of the equivalence checker is unchanged, and the two designs
that the open-tool steps read from the frozen RTL are the same as before,
except for the paths in their source attributes. We repeated the proofs
of 91 and 97 from the section "Mutants" with the script itself, and ran its
checks beside them:

.. code-block:: text

   python3 tools/mutant_equiv.py build/equiv32/a --depth 32 --rtl build/fifo32/src/rtl --only control mutant91 caught90 wrong91 --steps invariant --threads 1 --invariant-seconds 300 --pdr-seconds 600
   python3 tools/mutant_equiv.py build/equiv32/m97 --depth 32 --rtl build/fifo32/src/rtl --only mutant97 --steps invariant --threads 1 --invariant-seconds 300 --pdr-seconds 600

.. code-block:: text

   control    expected equal  got equal
   mutant91   expected equal  got equal
   caught90   expected differ got differ
   wrong91    expected invariant refuted got invariant refuted
   mutant97   expected equal  got equal

.. list-table::
   :header-rows: 1

   * - Run
     - Steps at depth 32
   * - control (no change)
     - ``ages`` proved, base and step proved, assumptions met
   * - mutant 91
     - ``ages`` proved, base and step proved, assumptions met
   * - mutant 97
     - ``ages`` proved, base proved, step proved in 39 s, assumptions met
   * - caught 90 (check)
     - base fails in 3 s, trace in 5 s (``fifo_level`` 0x77 in the
       original and 0x76 in the mutant at cycle 7)
   * - wrong 91 (check)
     - ``ages_wrong`` refuted in 0 s

Every model had ``fifo_wr_addr`` of 5 bits, ``fifo_level`` and
``commit_ptr`` of 8, and a read pointer of 6, so each was the depth-32
pipeline. The answers are those of the scratch runs in the section "Mutants"
and of release 1.1 at depth 64.

Mutant 13
~~~~~~~~~

A CRC error counter reaches bit 29 only after 2^29 errors on its channel,
and the counters have no other way in. APB reads them and never writes
them, and a counter of a channel whose valid bit is clear reads as zero, so
a reset cannot leave a large value behind either. The only short test we
found loads the counter word of a channel from
128 to 255 into the register file model with a hierarchical write from the
testbench, then sends a few CRC errors on that channel and reads the
counter back. We put such a write into a scratch copy of the testbench and
ran the design group of the sign-off on it:

.. code-block:: text

   signoff run signoff/ilkn_rx_fifo32.toml --only design -j 1 --out build/signoff/inside

   FAIL  design       13 of 14 items passed, 10 s
           fail bench/inside: 1 places where the bench reaches inside the design: .../tb/ilkn_rx_tb.sv:1241 dut.u_stats_engine

The sign-off does not allow a testbench to reach inside the design. The
mutant runs also simulate a flattened netlist, in which the macro is an
instance with an escaped name
(``\u_stats_engine.g_counter[2].g_half[1].u_macro.g_128x64.u_macro`` in
release 1.0's mutant netlist), so the path of the RTL does not exist there.
We did not try the write in a mutant run. Mutant 13 therefore stays a
survivor, a long counter that no bench run reaches, and the scratch
testbench was dropped.

After these runs the main draw of the derivative has one survivor (13) and
one mutant proved equal (30), and the control draw two proved equal (91 and
97). The sign-off's own count does not change, since it takes neither
proof. We did not run the full sign-off, nor ``make mutant-equiv`` with all
three steps, and ``--depth`` was checked at 32 and at the default only.
