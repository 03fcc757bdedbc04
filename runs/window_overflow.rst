Packer window overflow
======================

The segment packer stages FIFO slots from a window of three entries (12
slots), one entry a cycle. Rule 6 of the interface specification holds back
a burst that needs a terminator ahead while more than 16 slots wait, but the
segments, the close terminators and the terminator of rule 12 (an empty
burst that ends a started packet with EOP) are placed without that check.
A link with mid-packet SOPs and an empty EOP burst can therefore place a
slot that is still pending, and the packer's own assertion fires. The
formal search of mutant 30 found this (record "Mutant equivalence", section
"Mutant 30"). It is not repaired yet, so we keep it as a known miss: a
directed case that fails while the fault is there and is run by hand only.

The case
--------

The case set ``window_overflow`` holds one case, written by the case
generator and judged by the reference model like the other directed cases.
Each row below is one group, first word on the left: ``.`` is a data word,
``i`` an idle control word, ``b`` a burst control word and ``bs`` one with
SOP, with the EOP format in hex where it has one.

.. code-block:: text

   bs@120 . . . . . . .
   . . bs@120 . . . . .
   . . i bs@120 . . . .
   . . . bs@120 . . . .
   . bs@120 . . . . . .
   . bs@120 . . . . . .
   bs1@240 . . . . . . .
   bs@240 . . . . . . .
   . . . . . . b@240 ib
   i i i i i i i i
   bs@24 . . . . . . .
   . . . . bs@24 . . .
   i

Five of the six SOPs on channel 120 come while its packet is open, so each
takes a rule-1 terminator, and the backlog stays within rule 6. Channel 240
then opens (its first word closes channel 120 with format ``0001``), takes
a 13-word burst after a mid-packet SOP, and ends with an empty burst that
the idle control word closes with format ``1011``. The terminator of rule
12 lands on a full window. The two SOPs on channel 24 give egress more
traffic after the overflow. The model expects 50 segments, 8 protocol
errors and no refusal.

The burst control words of the fifth and seventh groups come 6 and 7
words after the one before, closer than BurstShort allows. The
specification lets the link do that and handles it by the error rules,
and the model applies them as written. We found no overflow with the spacing kept. A scratch
hill-climb over streams with burst control words at least 8 words apart,
scored on the model's slots waiting after each write step, reached 15.
That score is 17 in this case and 16 in the control below. The search had
no bursts over BurstMax (rule 11) and was not kept, so it proves nothing.

The run ``+test=window_overflow`` plays the case at the full group rate
(gaps would let the write catch up), then drains egress and reads the
counters and the statistics of channels 24, 120 and 240. It is not in the
bench list of the design description, in sign-off or in CI.

Result
------

From the checkout of commit 82a4c2a, RTL of aab438b:

.. code-block:: text

   make known-miss-window-overflow BUILD=/var/cache/ilkn_rx/h_tb6/build

It exits with an error. The first lines, with repeats of the writer's
message left out and long lines shortened:

.. code-block:: text

   ERROR: rtl/segment_packer.sv:544: segment_packer: window slot 1.0 overwritten before it was staged
          Time: 79311  Scope: ilkn_rx_tb.dut.u_rx_pipeline.u_packer
   played 1 directed cases from tests/cases/window_overflow.hex
   ERROR: rtl/commit_fifo_wr.sv:221: commit_fifo_wr: commit target queue overflow
          Time: 83076  Scope: ilkn_rx_tb.dut.u_rx_pipeline.u_writer
   ERROR: rtl/commit_fifo_wr.sv:224: commit_fifo_wr: commit later than E8
          Time: 84017  Scope: ilkn_rx_tb.dut.u_rx_pipeline.u_writer
   ERROR 88.465 ns: segment mismatch
       expected chan 240 sop 1 eop 0 err 0 empty 0 data 716291155c937328bc61405c3fb78a9c
       seen     chan 240 sop 0 eop 1 err 1 empty 15 data 00000000000000000000000000000000
   ERROR 88.465 ns: segment without SOP on channel 240, which has no open packet at egress
   ERROR 91.465 ns: slot 0 is not valid but carries chan 0 sop x eop x err x empty 0 data xxxx... (valid x, eg_valid x)
   ERROR 4086.465 ns: egress did not drain: 10 segments still expected, next chan 240 sop 0 eop 1 err 1 empty 15 ...
   BENCH FAIL: 7 errors

So the terminator of channel 240 reaches egress ahead of the segments of
its packet, egress then shows X, and 10 segments never come out. The
writer's ``commit later than E8`` repeats in every cycle to the end of the
run. The counters read as the model expects.

.. list-table::
   :header-rows: 1

   * - Run (simulator, seed 1 unless noted)
     - Result
   * - ``+test=window_overflow``
     - fails, 7 bench errors and the assertions above
   * - ``+test=window_overflow``, seeds 2 and 3
     - fails the same way, first mismatch at 84.873 and 83.615 ns
   * - control: the same case with the last idle control word of channel
       240 without EOP (no terminator of rule 12)
     - passes, 49 segments checked
   * - ``protocol``, ``two_closes``, ``crc_errors``, ``workload``,
       ``overflow``, ``resets``, ``apb``
     - pass, as before

The control also shows that the target passes once the case does. The
case generator still writes the three earlier case files byte for byte as
they were.

Not checked
-----------

- The run is in the simulator only, in four states. Verilator linted the
  testbench without errors, but our build of it there had not finished
  after 20 minutes and was stopped, so the case was not run in Verilator.
  CI at commit 252b934 built the testbench with this run in it for the
  sign-off's bench check, which passed 13 of 13 items in a fresh clone.
- Seeds 1 to 3 only, and no mutant was run against the case. Mutant 30
  cannot be told apart by it, because the original fails first.
- The model has no window, so its answer is that of rule 6 as the
  interface specification states it, with the unchecked items allowed to
  pile up. A repair that also holds back these items would change rule 6,
  the model and this case's expected output.
- In the search, a burst control word without SOP on idle channel 0
  followed at the next word by a SOP on channel 240 left
  ``PROTOCOL_ERRORS`` one below the model (7 against 8) with no overflow.
  That input is not in the case and was not followed up.

Release 1.1
-----------

Release 1.1 mends the fault at its cause, with rule 6's backlog limit at 12
slots and a later burst control word counted and marked (interface
specification, rule 6 and section "Bursts"; design review, rows R5-1 to
R5-9). Its patch gives this case the expected output of the new rules: the
fifth SOP on channel 120 meets 15 waiting slots and is refused, so the
model expects 45 segments, 8 protocol errors and 1 overflow drop. The run
``+test=window_overflow`` is in release 1.1's bench list, with two more
cases in its set (record "Bench mutants of release 1.1"). It fails on the
frozen RTL, with the packer's assertion as above, and passes on the
patched copy in the simulator (seeds 1 to 5) and in the sign-off's bench.
The record above stays as it was run on release 1.0, and ``make
known-miss-window-overflow`` still plays release 1.0's case on the frozen
RTL.
