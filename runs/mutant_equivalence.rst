Mutant equivalence
==================

Three mutants survive the sign-off's mutant check, and earlier records
only guessed that they change nothing at the ports. The sign-off's own proof
of each (from a start of zeros, 20 s of CPU) left an empty log, so it had
timed out. All three sit in ``u_rx_pipeline``:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Place
     - Change
   * - 30 (main draw)
     - ``segment_packer.sv:450``
     - ``2'(s) >= head_ptr[1:0]`` stuck at 1 for slot 2 only, so slot 2 of
       the head entry is staged whenever it is pending, also when
       ``head_ptr[1:0]`` is 3
   * - 91 (control draw)
     - ``channel_context.sv:680``
     - bit 0 of ``hist_age[3] + 2'd1`` stuck at 0 in ``next_age[3]``
   * - 97 (control draw)
     - ``channel_context.sv:719``
     - Q of ``hist_age`` bit 10 (``hist_age[5][0]``) reads 0 everywhere, the
       flop itself stays

The slot of 30 and the entries of 91 and 97 were read off the sign-off's
mutated netlist, where each mutant is one select bit (``_06916_[30]`` on
``2'h2 >= head_ptr[1:0]``, ``[91]`` on bit 0 of ``hist_age[3] + 1``,
``[97]`` on Q bit 0 of the register that holds ``hist_age[11:10]``).

The later sections prove 91 and 97 equal at the ports of ``rx_pipeline`` and
show that 30 differs, though only after the packer's window has overflowed
(sections "Proofs with invariants" and "Mutant 30"). The results before them
are kept as they were run.

Why they look harmless
----------------------

An entry of the burst history ages 0, 1, 2 and then stays at 2, one step a
cycle, and moves down one place at each opened burst. A valid entry at place
2 or lower has therefore always reached age 2, whose bit 0 is 0, so 91 and
97 only change the age of entries that are not valid. The age has no reset,
though, so before the first reset edge any entry may hold any age.

For 30, ``head_ptr[1:0] = 3`` means slots 0 to 2 of the head entry have been
staged and slot 3 has not been placed. Slot 2 of that entry can only be
placed again after the window of three entries wraps, which the backlog
limit of the context step is meant to prevent. Both arguments need an
invariant that holds only in reachable states, so neither can be settled by
pairing registers.

How the proofs are run
----------------------

``python3 tools/mutant_equiv.py FOLDER`` copies ``rtl/`` once for each
mutant, applies exactly the change above by text (it stops if the text is not
found exactly once) and proves the copy against the frozen RTL, first with
the equivalence checker and, where the checker gives no answer, with Yosys
and ABC (``tools/README.rst`` names the programs and the settings).

Both proofs compare the module ``rx_pipeline``, not the top. On the whole
top, with the sign-off's netlist of the unchanged design as the second
design, the checker gave no answer in 600 s (that netlist has lost the
register names), while it proves the unchanged ``rx_pipeline`` in 8 s. Every mutant lies inside
``u_rx_pipeline``, and its only way to the block's ports is through the
ports of ``rx_pipeline``, so outputs of ``rx_pipeline`` that are equal in
every cycle for every input give equal block outputs. The smaller module
``channel_context`` is no such level (see below).

The proofs assume the following, which is how the block runs in functional
mode:

.. list-table::
   :header-rows: 1

   * - Input of ``rx_pipeline``
     - Proof
     - In the block
   * - ``clk``
     - the one clock, one step a cycle
     - ``clk_rx`` through ``u_clk_rx_mux`` with ``test_mode`` at 0, so
       ``scan_clk``, ``clk_core`` and ``pclk`` reach none of its flops
   * - ``rst``
     - high at the first two edges, free after that
     - ``rx_reset``, high for every edge while ``rst_rx_n`` is low, which is
       at least 40 ns (42 edges) by the interface specification
   * - ``test_en``
     - 0
     - ``scan_en``, 0 outside scan shift
   * - ``flush``, ``rx_*``, ``read_ptr``, ``hw_threshold``
     - free in every cycle
     - driven by ``flush_ctrl``, the PCS and the read-pointer synchronizer

Holding the reset for two edges and leaving ``flush`` and ``read_ptr`` free
is weaker than what the block guarantees, so a proof under these
assumptions covers the block. ``test_mode`` at 1 (scan) is not covered. The
clock gates are taken as enables of the flops behind them, because their
latch holds the enable of the cycle before the edge. Registers without a
reset start from the same unknown value in both designs. Outputs are compared
from the third edge on, and every output counts in every cycle, with one
exception in the open-tool proof: ``fifo_wr_data`` counts only in the
segments that ``fifo_wr_seg_en`` writes while ``fifo_wr_en`` is high, and
``fifo_wr_addr`` only while ``fifo_wr_en`` is high, because the register
files ignore both otherwise. The register files inside ``channel_context``
are compared at their pins by the checker and are modelled as memories in the
open-tool proof.

Results
-------

Commands, from the checkout with the RTL of commit 1884930, four threads at
most in all:

.. code-block:: text

   python3 tools/mutant_equiv.py /var/cache/ilkn_rx/h_eq_m3/run1/checks --only control caught102 caught90 --threads 1 --wall 300 --pdr-seconds 300
   python3 tools/mutant_equiv.py /var/cache/ilkn_rx/h_eq_m3/run1/m30 --only mutant30 --threads 1 --wall 300 --pdr-seconds 300
   python3 tools/mutant_equiv.py /var/cache/ilkn_rx/h_eq_m3/run1/m91 --only mutant91 mutant97 --threads 1 --wall 300 --pdr-seconds 300
   python3 tools/mutant_equiv.py /var/cache/ilkn_rx/h_eq_m3/run1/m30b --only mutant30 --threads 1 --wall 120 --pdr-seconds 300   # masked write data
   python3 tools/mutant_equiv.py /var/cache/ilkn_rx/h_eq_m3/run1/checks2 --only caught2 --threads 1 --wall 300 --pdr-seconds 300

.. list-table::
   :header-rows: 1

   * - Run
     - Equivalence checker
     - Yosys and ABC
     - Verdict
   * - control (no change)
     - equal, 8 s
     - not run
     - proved equal
   * - mutant 30
     - no answer, 272 s of 300, and 110 s of 120 in the second run
     - not equal at a port that reaches no block port (see below), and with the
       write data masked no answer, 300 s (frame 8)
     - undecided
   * - mutant 91
     - no answer, 265 s of 300
     - no answer, 300 s of property search (frame 8)
     - undecided
   * - mutant 97
     - no answer, 259 s of 300
     - no answer, 300 s (frame 8)
     - undecided
   * - caught 90 (check)
     - not equal, 20 s
     - not equal, 117 s
     - not equal, as it should be
   * - caught 2 (check)
     - no answer, 261 s of 300
     - no answer, 300 s (frame 10)
     - undecided, so no use as a check

None of the three survivors is proved equal, and none is shown to differ at
the block's ports. They stay survivors, undecided.

On all three the checker ended with no answer because its budget ran out
before it found a relation between the registers of the two designs (its
log excerpts are in ``tools/README.rst``). ABC's end on 91 is typical:

.. code-block:: text

   proof : i/o =15228/    1  lat =14695  and = 329934  lev =384
   proof : i/o =15228/    1  lat =12325  and = 239270  lev =384
   Reached timeout (300 seconds) in frame 8.
   Property UNDECIDED.  Time =   300.19 sec

Register correspondence merges only 2,370 of 14,695 flops, and the
property search then works on the rest. The open-tool runs of 91 and 97 compared the write data
in every cycle (the mask was added for the second run of 30), which asks
more than needed but does not change an answer of no answer.

Longer runs during the set-up gave no more. On mutant 97 the checker ran
600 s on ``rx_pipeline`` and ABC's property search 600 s (frame 8), both
with no answer.

Mutant 30 and the FIFO write data
---------------------------------

The first open-tool run of 30 compared every output in every cycle and
found a difference in 0.4 s, in the first cycle after the reset with all
inputs at 0:

.. code-block:: text

   outputs that part
   cycle 1: fifo_wr_data original 0000...0001000...0, mutant 0000...0

The start state has ``head_ptr[1:0] = 3`` and slot 2 pending, which only a
power-up can give. At the first reset edge the mutant stages and the
original does not, so the unreset ``fifo_wr_data`` differs after the reset.
``fifo_wr_en`` is 0 then, and the next staging loads all four segments, so
the register files never take the value. This is a difference at a port of
``rx_pipeline`` that does not reach the block's ports, hence the masked
comparison of the write data above.

Mutant 97 at ``channel_context``
--------------------------------

Compared at the ports of ``channel_context`` with a one-edge reset, the
checker gave no answer in 300 s, and also with the start values of unreset
registers taken as chosen after the reset or as coupled between the designs
(150 s each). The same holds for 91 (300 s). With a two-edge reset ABC found
a difference for 97:

.. code-block:: text

   start: hist_valid[5] = 1, hist_age[5] = 1
   reset cycle 0: e2_valid = 1, e2_open = 1 (a burst opens as the reset acts)
   cycle 2: open_error differs (crc_ok = 8'h01)

``open_error`` is qualified by ``open_valid`` where the packer uses it, so
this difference also needs a power-up state and does not show at the block's
ports by itself. From a start of zeros the same comparison was undecided
after 300 s. ``channel_context`` is therefore not a level at which 97 is
equal, which is why all proofs use ``rx_pipeline``.

Checks that the proofs can fail
-------------------------------

Caught mutant 90 (``hist_age[0] == 2'd2`` inverted in ``carry_alloc``) runs
through both proofs of the same script. The checker reports the designs
not equal, first at ``fifo_level[0]``, and ABC finds ``fifo_level`` at 3 in the original and 0 in the mutant seven
cycles after the reset, after one burst (``rx_valid`` for two cycles with
``rx_ctrl = 8'h80``). The script writes each such trace to
``difference.txt`` and ``difference.vcd`` in the run's folder.

Caught mutant 102 (``stage_any`` stuck at 0) was the first choice for the
packer. The checker found it (15 s), but the open-tool set-up refused it,
because the stage clock gate's enable is then constant and its latch stays.
The script stops in that case instead of passing, and caught mutant 2
(``window_first`` stuck at 1), which the bench catches, was tried in its
place. Neither tool found its difference within 300 s, so it shows only that
an answer of no answer is common here, and it was dropped from the script.
Caught mutant 90 remains the check of both proofs.

Not done
--------

The proofs were not run with ``test_mode`` at 1, nor at the level of the
whole block, where the checker could not prove even the unchanged design in
600 s. No invariant was given to either tool. An induction strengthened by
the age invariant of 91 and 97 and the window invariant of 30 is the next
step. The bench can also try to reach the states above, although they need
a power-up state.

Proofs with invariants
----------------------

We followed the last paragraph up with an induction that knows which states
can be reached. It runs as the third step of ``tools/mutant_equiv.py``, on
one AIGER model of both designs at the level of ``rx_pipeline``, with exactly
the assumptions and the masked write data of the open-tool proof above. The
model has two outputs: ``bad`` (an output differs from the third edge on) and
``broken`` (an invariant fails).

The argument has two steps:

1. ABC's ``pdr`` proves that ``broken`` is never 1. It covers the invariant of
   both designs, so it is the same proof as one on each design alone, from the
   same start values, reset and inputs. ``broken`` also holds the miter's
   reset counter to 0, 1 and 2.
2. An induction on a relation between the registers of the two designs. Every
   register of the mutant equals the original's register of the same name,
   except the bits that the relation names, which are free or equal only where
   a guard bit of the original is 1. The relation may also hold facts about the
   original's registers (a set of bit values implies another bit value). The
   base takes the shared start state and shows the relation one edge later.
   The step takes any state after the first edge (counter not 0) that meets
   the relation and the invariant of step 1, and shows that ``bad`` is 0 and
   that the relation holds after the next edge. Each is one combinational
   problem for ABC's ``iprove``.

The step assumes nothing that step 1 did not prove for the same model. Every
state after the first edge has the counter at 1 or 2, and the counter is 0
only in the start state, which the base covers. By induction the relation
holds in every reachable state after the first edge, and ``bad`` is 0 in
every cycle. ``bad`` is 0 at the first two edges anyway, because the
comparison starts at the third. Before each step the script also asks whether
its assumptions can be met at all (they can, in every run below), since an
assumption that no state meets would prove anything.

The invariants are read off ``channel_context.sv`` and ``segment_packer.sv``:

.. list-table::
   :header-rows: 1

   * - Invariant
     - Rule, in both designs
     - Used for
   * - ``ages``
     - for every entry i, ``hist_valid[i]`` implies that ``hist_age[i]`` is
       not 3 and at least min(i, 2)
     - 91, 97, the control, caught 90
   * - ``head_slot2``
     - ``head_ptr[1:0] == 3`` implies that slot 2 of the head entry is not
       pending
     - 30
   * - ``ages_wrong`` (check)
     - for every entry i from 1 on, ``hist_valid[i]`` implies
       ``hist_age[i] == 2``
     - wrong 91

``ages`` holds because an entry is valid from its opening (place 0, age 0)
until the next reset or flush, its age rises by one a cycle and stops at 2,
and its place rises by at most one a cycle. So a valid entry at place 2 or
lower has age 2 in both designs, and every read of ``hist_age[i]`` for i of 2
or more is guarded by ``hist_valid[i]``.

For 91 the relation frees ``hist_age`` of entries 3 to 7 and keeps every other
register equal. The mutant changes only the age of an entry at place 3 that
is not valid, and that age moves only to higher places.

Mutant 97 needs more, because its read of ``hist_age[5]`` also acts before the
first reset edge, when ``hist_valid`` and ``hist_age`` hold start values. The
bypass of the context step can then pick another entry, and the step writes
other values into the fields of entry 0 and into the E3 registers of the
packer and the writer. The reset clears ``hist_valid`` but none of these, so
the two designs leave the reset with different values in entries that are not
valid and in E3 registers that are rewritten before they are read. The base
of the first attempt found exactly that (``hist_refused[0]``,
``hist_rule4[0]``, then ``e3_open_terminator``). The relation for 97 is
therefore:

.. list-table::
   :header-rows: 1

   * - Registers of the mutant
     - Equal to the original's where
   * - ``hist_age`` of entries 5 to 7
     - never (free)
   * - the 15 history fields that the context step and the verdict write
       (``take``, ``admitted``, ``refused``, ``owe``, ``took``, ``ahead``,
       ``empty_end``, ``rule1``, ``rule3``, ``rule4``, ``state``,
       ``started``, ``error``, ``after_errored``, ``errored``)
     - ``hist_valid`` of the same entry
   * - packer ``e3_open_terminator``, ``e3_open_take``, ``e3_open_emit``,
       ``e3_close_terminator``, ``e3_open_last``, ``e3_open_half``,
       ``e3_open_chan``
     - ``e3_valid`` or ``e3_drain`` of the packer
   * - writer ``e3_open_items``, ``e3_open_stays``
     - ``e3_target_move``
   * - every other register
     - always

with 84 facts about the original's registers, proved in the same induction.
They say that every entry which E2, E3 and E4 read through the carried or the
opened burst is valid. For example, ``e4_opened`` implies that entry
``e3_opened`` is valid, ``e4_valid`` and ``e4_carry_open`` imply that entry
``e3_opened + e4_opened`` is valid, and the decoder's ``burst_open`` with
entry 0 not valid implies ``e2_valid`` and ``e2_open`` (the burst that set it
is at E2). We found the relation by running the induction by hand with the
script's functions and reading its failures (those runs were not kept). With
``hist_chan`` and the other fields of the burst guarded as well, the step
failed at ``close_chan``, which is compared in every cycle. With fewer facts
it failed at ``poison[87]``, ``window_side[11]``, ``queue_data[3]`` and at
the fact on ``e2_carry_open``. A guard or a fact that is not true can only
make the base or the step fail, because both are proved, not assumed.

Commands, from the checkout of commit 920c185, whose RTL is the same as in
the runs above, one thread each and three runs at most side by side:

.. code-block:: text

   python3 tools/mutant_equiv.py /var/cache/ilkn_rx/h_eq4/final/a --only control mutant91 mutant97 caught90 wrong91 --steps invariant --threads 1 --invariant-seconds 300 --pdr-seconds 600
   python3 tools/mutant_equiv.py /var/cache/ilkn_rx/h_eq4/final/short97 --only short97 --steps invariant --threads 1 --invariant-seconds 300 --pdr-seconds 300
   python3 tools/mutant_equiv.py /var/cache/ilkn_rx/h_eq4/final/m30 --only mutant30 --steps invariant --threads 1 --invariant-seconds 600 --pdr-seconds 600

.. list-table::
   :header-rows: 1

   * - Run
     - Step 1 (``pdr``)
     - Base (``iprove``)
     - Step (``iprove``)
     - Verdict
   * - control (no change)
     - ``ages`` proved, 0.09 s
     - unsatisfiable, 0.08 s
     - unsatisfiable, 0.07 s
     - proved equal
   * - mutant 91
     - ``ages`` proved, 0.08 s
     - unsatisfiable, 0.09 s
     - unsatisfiable, 0.07 s
     - proved equal
   * - mutant 97
     - ``ages`` proved, 0.08 s
     - unsatisfiable, 0.08 s
     - unsatisfiable, 69 s
     - proved equal
   * - mutant 30
     - ``head_slot2`` undecided, 600 s (frame 8)
     - not run
     - not run
     - undecided
   * - caught 90 (check)
     - ``ages`` proved, 0.09 s
     - satisfiable, 2.9 s (relation of equal registers)
     - not run, ``bmc3`` trace in frame 7, 7 s
     - not equal, as it should be
   * - wrong 91 (check)
     - ``ages_wrong`` fails in frame 6, 0.06 s
     - not run
     - not run
     - invariant refuted, as it should be
   * - short 97 (check)
     - ``ages`` proved, 0.08 s
     - unsatisfiable, 0.06 s
     - satisfiable, 1.6 s, and ``bmc3`` no trace in 8 frames, 300 s
     - undecided, as it should be

Each run also spends about two minutes reading the designs and building the
model. After the last change to the script (an error message) 91 and 97 were
run once more, with the same verdicts and 73 s for the step of 97:

.. code-block:: text

   python3 tools/mutant_equiv.py /var/cache/ilkn_rx/h_eq4/final/recheck --only mutant91 mutant97 --steps invariant --threads 1 --invariant-seconds 300 --pdr-seconds 600

Mutants 91 and 97 are therefore proved equal to the frozen RTL at the ports of
``rx_pipeline`` under the assumptions of the first table, and so at the ports
of the block in functional mode. The short times of 91 and the control are
expected, because the two designs share their registers in the step and ABC
merges all logic but the part around the mutant (4,962 AND gates are left for
91, none for the control, and 197,056 for 97).

Checks that the new step can fail
---------------------------------

Three runs of the same script show that each part of the new step can fail:

.. list-table::
   :header-rows: 1

   * - Run
     - Bad input
     - What failed
   * - wrong 91
     - the invariant ``ages_wrong``
     - ``pdr`` found a trace in frame 6. Two bursts open in
       consecutive cycles, and entry 1 is valid at age 1.
   * - caught 90
     - caught mutant 90 with no register freed
     - the base, at ``e3_open_take`` and ``e3_open_terminator`` of the
       packer. ``bmc3`` then found the real difference (``fifo_level`` 5 in
       the original and 4 in the mutant, seven cycles after the reset),
       written to ``difference.txt``.
   * - short 97
     - mutant 97 without the two facts on ``burst_open``
     - the step, at the fact that ``e2_valid`` and ``e2_carry_open`` imply a
       valid entry 0, so the verdict is undecided

The traces and the failing registers are written to ``difference.txt`` and
``base_failure.txt`` or ``step_failure.txt`` in the run's folder.

Mutant 30
---------

In the first run ``pdr`` did not prove ``head_slot2`` in 600 s (frame 8). Its
cone is far larger (5,333 flops against 89 for ``ages``), and a proof would
probably need the allocation pointer of the writer, the head pointer of the
packer and the pending slots of the window tied together, which rests on the
backlog limit. We gave no such invariant and tried no relation for 30 then.

The invariant is false
~~~~~~~~~~~~~~~~~~~~~~

We followed that up on the original alone (2,672 flops, the same reset and
inputs as above) and looked at the write backlog, ``alloc - head_ptr``. While
the pending slots are exactly the slots from ``head_ptr`` up to ``alloc``,
``head_ptr[1:0] = 3`` means that the stager stopped at ``alloc`` one cycle
before, so the backlog is at most one group (7 items) and slot 2 is free. We
gave ``pdr`` that argument as one invariant (pending slots, the two bank
counters, the placement of the group at E3, a backlog of at most 12, and at
most 7 where ``head_ptr[1:0]`` is 3), and it was undecided after 600 s
(frame 8). The reason is that the backlog does not stay within the window.

The stager takes at most one entry (four slots) a cycle. Rule 6 holds back a
burst that needs a terminator ahead while the backlog and the close
terminator exceed 16 slots, but the segments, the close terminator and the
terminator of rule 12 (an empty burst that ends a started packet with EOP)
are placed without that check. ``bmc3`` on the backlog gave the answers
below. Each group of rows is one run over all its searches, with the time
from its start. These searches, and the ``pdr`` run above, used scratch
wrappers around the script's functions, with the writer's ``alloc`` and
``e3_items`` and the packer's ``head_ptr``, ``head_bank``,
``window_pending`` and ``place`` as probes, and were not kept.

.. list-table::
   :header-rows: 1

   * - Search (original alone)
     - Inputs
     - Answer
   * - backlog 11
     - free
     - frame 10, 107 s
   * - backlog 12 (the whole window)
     - free
     - frame 11, 219 s
   * - backlog 13
     - free
     - no answer in frame 12, stopped at 1,300 s with the searches above
   * - backlog 13
     - the first eight cycles of the trace of 12
     - frame 14, under 6 s
   * - ``head_slot2`` fails
     - the same
     - frame 18, 121 s for both searches

In cycle 13 of the trace with a backlog of 13 all 12 slots are pending and
the stager takes the four of the head entry, while the group at E3 places
five items, so slot 1.0 is overwritten before it was staged. The packer's own assertion reports
exactly that in simulation. From then on the pending bits no longer follow
``head_ptr``. The overwritten slot is staged with the entry that bank 1 held
before, so when bank 1 is the head again its slot 0 is no longer pending. The
stager takes slots 1 to 3 as three slots, and ``head_ptr`` ends at 43 (slot 3
of its entry) with head bank 2, whose slots 0 to 2 are pending. That is the
state that ``head_slot2`` excludes, and there the mutant also stages slot 2.
So no invariant can prove 30 equal, and we searched for the difference
instead.

Difference at the ports of ``rx_pipeline``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The stimulus ``window_overflow`` in ``tools/mutant_equiv.py`` is the trace of
the last row cut down to its control words: groups in cycles 1 to 14 with
mid-packet SOPs on channel 120, each of which takes a terminator ahead while
the backlog is at most 16, then in cycle 10 an empty burst on channel 240
that the next control word closes with EOP (format ``1011``). The third step now runs ``bmc3`` on
the model of both designs with that stimulus, ``rst``, ``flush`` and
``read_ptr`` at 0 after the reset, ``hw_threshold`` and the other bits of
``rx_data`` free, and writes the trace to ``difference.txt``:

.. code-block:: text

   outputs that part
   cycle 19: fifo_wr_seg_en original 1000, mutant 1100
   cycle 19: probe_pending original 011100000001, mutant 001100000001
   cycle 19: probe_pointer original 000101100, mutant 000101101

The mutant also writes segment 2 of FIFO entry 10, and its ``head_ptr`` moves
to 45 where the original's moves to 44 (the two probe lines are the packer's
registers, not ports). ``fifo_wr_seg_en`` counts in every cycle, so the mask
on the write data plays no part. Commands, from the checkout of commit
34b224c with the script of commit 438c0e5, one thread each and three runs side
by side:

.. code-block:: text

   python3 tools/mutant_equiv.py /var/cache/ilkn_rx/h_eq5/run1/mutant30 --only mutant30 --steps invariant --threads 1 --pdr-seconds 600
   python3 tools/mutant_equiv.py /var/cache/ilkn_rx/h_eq5/run1/control30 --only control30 --steps invariant --threads 1 --pdr-seconds 600
   python3 tools/mutant_equiv.py /var/cache/ilkn_rx/h_eq5/run1/short30 --only short30 --steps invariant --threads 1 --pdr-seconds 600

.. list-table::
   :header-rows: 1

   * - Run
     - ``head_slot2`` under the stimulus
     - Outputs under the stimulus (25 frames)
     - Verdict
   * - mutant 30
     - fails in frame 18, 1 s
     - differ in frame 19, 133 s
     - not equal
   * - control 30 (no change, check)
     - fails in frame 18, 1 s
     - no trace, 160 s
     - undecided, as it should be
   * - short 30 (check)
     - no trace, 1 s
     - no trace, 61 s
     - undecided, as it should be

All three steps on mutant 30 together, with the checker's and the property
search's budgets cut down, end as they should:

.. code-block:: text

   python3 tools/mutant_equiv.py /var/cache/ilkn_rx/h_eq5/run2/all30 --only mutant30 --threads 1 --wall 120 --pdr-seconds 300

   mutant30: equivalence checker undecided in 120 s
   mutant30: open tools undecided in 474 s
   mutant30: head_slot2 invariant trace fails in 1 s
   mutant30: head_slot2 trace fails in 146 s
   mutant30   expected differ got differ

Control 30 runs the same stimulus on the unchanged design, so the
difference comes from the mutant and not from the model, while the
invariant fails in the original all the same. Short 30 is mutant 30 with
cycle 10 of the stimulus idle. Without the empty burst the window does not
overflow, and neither search finds a trace. Both are in the script's table.

Reach to the block's ports
~~~~~~~~~~~~~~~~~~~~~~~~~~

A FIFO write is not yet a block output, so we took a longer trace (``bmc3``
on the miter with cycles 0 to 18 fixed, free inputs after them and only
``commit_ptr`` compared: it parts in frame 27, 94 s, where the original
commits to slot 55 and the mutant stays at 49) into a simulation of the whole
block. The testbench was a scratch one and is not kept: clk_rx and clk_core
at 1 ns, 60 reset cycles, ``eg_credit`` held at 1, the CRC fields of the
control words recomputed with the reference model's ``Link`` so that the
bursts are taken, and two-state random start values (seeds 1 and 2). Both
designs report the overwrite (``window slot 1.0 overwritten before it was
staged``, then 2.0) and ``commit later than E8``. The egress beats are equal
up to 149.75 ns of simulated time, and then ``eg_data``, ``eg_seg_valid``, ``eg_seg_sop``,
``eg_seg_empty`` and ``eg_seg_chan`` differ in three beats with both seeds,
for example:

.. code-block:: text

   EG 150750 seg=1111 sop=0011 eop=0000 err=0000 empty=0008 chan=f1f1f118   (original)
   EG 150750 seg=1110 sop=0010 eop=0000 err=0000 empty=0000 chan=f1f1f100   (mutant)

With four-state start values the reader and the egress went to X after the
overwrite in both designs and showed no beat there, so that run decides
nothing.

Before the first overwrite
~~~~~~~~~~~~~~~~~~~~~~~~~~

We gave ``pdr`` the invariant that was undecided above once more, on the
original alone, with a flag that is set at the first edge where a slot is
placed while it is pending and not staged (the condition of the packer's
assertion, here also counted in reset cycles). "Flag set or invariant holds"
was proved in every state after the first edge, in 285 s on one thread
(2,673 flops, frame count not kept), once with the invariant written by hand
and once with the text that the step below assumes. A stronger form that
also ties the packer's E3 registers to ``alloc`` and ``e3_items`` was proved
the same way in 282 s. So until the first overwrite the pending slots are
exactly those from ``head_ptr`` to ``alloc``, the backlog is at most 12, and
at most 7 where ``head_ptr[1:0]`` is 3. That leaves slot 2 of the head entry
free, and there the mutant stages the same slots as the original.

We then ran step 2 of the script on mutant 30 with that invariant assumed
and a relation in which every register is equal except ``fifo_wr_data`` and
``fifo_wr_addr``, which are equal where ``fifo_wr_en`` is 1. The first edge
already makes them equal, because the reset clears every register that the
staged slots reach but these two. The base was unsatisfiable (0.4 s), the
assumptions were met, and the step was unsatisfiable (1.1 s). The step also
assumes the invariant of the mutant, which the relation makes the same as
the original's, since it reads only registers that the relation pairs. The
``pdr`` runs and the step used scratch wrappers around the script's
functions, which are not kept. Together they show that the outputs of the
two designs are equal in every cycle up to the first overwrite of a pending
slot in the original.

Verdict
~~~~~~~

Mutant 30 is not equal to the frozen RTL. The difference reaches the
block's ports in functional mode, but only after the packer's window has
overflowed, when the original itself already overwrites a slot that was not
written to the FIFO and its own assertions fail. By the paragraph above, a
testbench case that kills mutant 30 must first overflow the window and so
make the original fail.

What stays open
~~~~~~~~~~~~~~~

- The overflow is a fault of the frozen RTL, reached from reset by link
  input with protocol errors (mid-packet SOPs and an empty EOP burst). Rule 6
  does not bound the items that it does not check, so the window of three
  entries can be passed. It is recorded here and not mended yet. A repair
  is an RTL change under the freeze, with this record as its reason, and
  needs a new layout and sign-off.
- That 30 equals the original until the first overwrite was shown with two
  scratch runs, not with the script. The invariant with the flag is not in
  its table, because step 1 and step 2 of the script take an invariant that
  holds in every state. The flag also counts reset cycles, which only makes
  the proved statement weaker.
- The stimulus fixes only the control-word fields, and ``bmc3`` picks the
  other bits of ``rx_data`` (the CRC fields among them). The block
  simulation used the longer trace's bits with recomputed CRC fields, not
  the bits of the script's run, and it depends on two-state start values.
- ``make mutant-equiv`` still runs the checker and the open-tool proof on
  30, which give no answer. The script takes the trace as the verdict,
  because no answer does not contradict it.

Weak points
-----------

The induction circuits are built by the script from the AIGER model, not by a
verification tool, so an error there could hide a difference. The checks
above, the met assumptions and the registers named in each failure are what
speaks for them. The proofs keep every limit of the earlier ones: only
``rx_pipeline`` is compared, ``test_mode`` is 0, the clock gates are enables,
the register files are memories, both designs start from the same values, and
the write data counts only where it is written.

``make mutant-equiv`` runs all three steps for every entry, including the
equivalence checker and ABC's property search on each mutant, which takes
more than an hour, so the runs above chose the new step with ``--steps``.
