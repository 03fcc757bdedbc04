Release 1.1 sign-off run
========================

Release 1.1 is release 1.0's routed block with a functional ECO that mends
the packer's window overflow (record "Packer window overflow"): rule 6's
backlog limit at 12 slots, and a later burst control word of a group
counted and marked. The patch is ``eco/ilkn_rx_1_1.patch``, the ECO stage
is ``make eco-layout`` (record "ECO layout"), and the sign-off
configuration is ``signoff/ilkn_rx_eco1.toml``. The runs below were made in
the working checkout, with release 1.0's build rebuilt earlier from a clean
clone of commit 920c185 (the same layout files as 087df1d and this
commit), and its stages up to date.

.. code-block:: text

   signoff run signoff/ilkn_rx.toml --release              # release 1.0 again
   make eco-layout eco-own-checks eco-handoff
   signoff run signoff/ilkn_rx_eco1.toml --record          # writes the record
   signoff run signoff/ilkn_rx_eco1.toml --release

Release 1.0's configuration passed again: SIGNOFF PASS with 30 checks
(record 18 of 18, faults 11 of 11), with the figures of its release run to
the last digit (setup +26.47 ps, hold +9.82 ps, 8,262.3 um2).

The first whole run of the release 1.1 configuration wrote the record. It
passed 29 checks, among them faults 10 of 10, goals 9 of 9, slack 69 of 69,
equivalence 6 of 6, DRC 3 of 3 and LVS 7 of 7. It failed the frozen check
on one item only, an exception for release 1.0's fill (``FILLER_*``),
which the check does not count as a change; the exception was taken out.
An earlier run had stopped with the coverage run of ``window_overflow``
failing, because the bench read release 1.0's case files from the
project's root; the bench now takes the patched copy's folder
(``+case_dir``).

.. code-block:: text

   PASS  bench        17 of 17 items passed, 245 s
   PASS  coverage     3 of 3 items passed, 366 s
   PASS  equiv        6 of 6 items passed, 404 s
   FAIL  frozen       5 of 6 items passed, 456 s
           fail listed: 1 frozen.except names that match no change: FILLER_*
           note: placement: frozen.except allows 901 changes
   PASS  slack        69 of 69 items passed, 875 s
   PASS  gatesim      22 of 22 items passed, 1183 s
   PASS  drc          3 of 3 items passed, 1246 s
   PASS  routing      6 of 6 items passed, 1302 s
   PASS  mutants      2 of 2 items passed, 1313 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       10 of 10 items passed, 193 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL ilkn_rx_eco1 (not signed off): 29 passed; failed: frozen

Release run
-----------

The release run, ``signoff run signoff/ilkn_rx_eco1.toml --release``, was
made after the record was written and the fill exception taken out, with
the files of commit bf22984 (the later commits up to 21a7352 change a
comment of the configuration, the documents, the make target ``signoff``
and CI, and nothing that the run reads as a design or layout input). It
took 47 minutes, beside a CI run, and gave SIGNOFF PASS with nothing open:

.. code-block:: text

   PASS  bench        17 of 17 items passed, 301 s
   PASS  equiv        6 of 6 items passed, 304 s
   PASS  frozen       6 of 6 items passed, 368 s
   PASS  lvs          7 of 7 items passed, 564 s
   PASS  slack        69 of 69 items passed, 843 s
   PASS  rtl          7 of 7 items passed, 1120 s
   PASS  gatesim      22 of 22 items passed, 1131 s
   PASS  drc          3 of 3 items passed, 1135 s
   PASS  mutants      2 of 2 items passed, 1231 s
   PASS  routing      6 of 6 items passed, 1269 s
   PASS  ir           2 of 2 items passed, 1591 s
   PASS  clocks       21 of 21 items passed, 2614 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       10 of 10 items passed, 216 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS ilkn_rx_eco1: 31 passed; not applicable: antenna, rebuilt, levels

Its figures equal the recording run's (setup +24.0 ps, hold +9.8 ps, 8,331.5
um2, 50.57 mW). CI (``bash .ci/run`` with an empty HOME, in a clean clone of
commit 21a7352) passed in 24.8 minutes, while the release run took most of
the machine: both bench sign-offs, the flow through global placement, its
equivalence, the early sign-off and the floorplan check. On the landing of
commit 6cd12f7, which runs ``.ci/run`` on its own machine, CI passed in 850 s
(14.2 minutes). With the window proof of release 1.1 added, CI passed in a
clean clone of commit e98c89f with an empty HOME in 1,016 s (16.9 minutes),
while the netlist patch of a clean-checkout ``make signoff`` ran beside it
(40 s of it for the proof). On commit 682821c, with nothing else running,
it passed in 1,035 s (17.3 minutes).

Figures
-------

Release 1.0 from its release run of this session, release 1.1 from the
recording run. Slack is the worst of every clock at each corner.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - setup, func SS / TT / FF (ps)
     - +26.5 / +273.8 / +339.1
     - +24.0 / +272.3 / +339.1
   * - hold, func SS / TT / FF (ps)
     - +46.9 / +30.3 / +15.3
     - +45.0 / +30.3 / +15.3
   * - setup, shift and capture SS (ps)
     - +5,931.6 / +5,628.2
     - +5,932.3 / +5,624.7
   * - hold, shift and capture FF (ps)
     - +9.8 / +9.8
     - +9.8 / +9.8
   * - placed cells, cell area
     - 57,114, 8,262.3 um2
     - 57,743, 8,331.5 um2
   * - registers
     - 8,757
     - 8,760
   * - wire length, vias
     - 462,437 um, 762,101
     - 471,249 um, 773,153
   * - power (workload), leakage
     - 50.52 mW, 2.25 mW
     - 50.57 mW, 2.26 mW
   * - static IR drop
     - 2.69 % (18.8 mV)
     - 2.69 % (18.8 mV)
   * - clock skew, latency, clock-pin slew at TT
     - 37.6 ps, 261.5 ps, 45.3 ps
     - 37.6 ps, 261.5 ps, 45.3 ps
   * - coverage, lines / branches
     - 99.7 % / 99.1 %
     - 99.7 % / 99.1 %
   * - mutants caught, main / control
     - 93.3 % / 90 %
     - 96.7 % / 90 %
   * - cells added, removed, resized, moved (frozen)
     - 
     - 1,530, 901, 0, 0
   * - nets rerouted (frozen)
     - 
     - 3,626

The own checks on the ECO layout (``make eco-own-checks``) passed:

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.0
     - Release 1.1
   * - insertion, clk_rx / clk_core / scan_clk at SS (ps)
     - 301.3 / 274.3 / 305.7
     - 301.3 / 274.3 / 305.7
   * - skew, clk_rx / clk_core / scan_clk at SS (ps)
     - 31.4 / 39.4 / 46.2
     - 31.4 / 39.4 / 46.2
   * - clk_rx sinks
     - 7,769
     - 7,772
   * - hold-buffer area
     - 5.55 % (5,710)
     - 5.50 % (5,714)
   * - SLVT share
     - 5.35 %
     - 6.42 %
   * - M7 band tracks free
     - 1,002 of 1,002
     - 1,002 of 1,002
   * - scan shift, reset check (netlist and RTL)
     - pass
     - pass

Hand-off
--------

``make eco-handoff`` wrote every view from the ECO's routed database and
read each back as for release 1.0. Every read-back passed: the flat timing
sessions of the three corners, the Liberty check (1,222 pins each), the
GDS against the abstract, the netlist against the DEF and the SPEF, the
abstract's M7 band and supply pins, and both trial placements (R0 and MX)
routed clean in a trivial top.

The first hand-off failed its MX trial with two M5 spacing faults next to
``apb_pwdata[16]`` and ``[20]``: the ECO's router had drawn every port's
stub to the outer edge of its pin, and the abstract writes those wires as
obstructions. The stage now puts release 1.0's stubs back (record "ECO
layout", section "Pin stubs"), and the trial passes.

The abstracts of the two releases have the same size (192.375 by 128.25
um) and the same 1,224 pin blocks, character for character, and the
pin-order files of both edges are the same but for the line that names the
source DEF. Of the 3,698 arcs of the Liberty check's table, the largest
changes between the releases are:

.. list-table::
   :header-rows: 1

   * - Ports
     - Largest change
     - Where
   * - PCS side (``rx_*``, ``fc_high_water``)
     - 0.13 ps
     - ``rx_valid`` window, SS
   * - egress
     - 0.03 ps
     - ``eg_data[509]`` clock to output, SS
   * - APB
     - 0.01 ps
     - ``apb_pready``, ``apb_paddr[10]``
   * - resets
     - 0.27 ps
     - ``rst_rx_n`` setup, SS
   * - clock pins, insertion and width
     - 0.02 ps
     - ``clk_rx``
   * - clock pins, minimum period
     - 3.47 ps
     - ``clk_rx`` at FF, 540.5 to 544.0 ps
   * - scan ports
     - 22.3 ps
     - ``scan_out[12]`` clock to output, SS

The new runs on the frozen RTL
------------------------------

Every new run of release 1.1's bench was played in the simulator on the
patched copy and on the frozen RTL with the release 1.1 bench, seeds 1 to
3. On the patched copy all 11 runs pass. On the frozen RTL every run fails
on every seed, except ``resets`` (seed 2) and ``apb`` (seeds 2 and 3),
which pass. The legal-traffic runs fail on FIFO slot positions, which we
take to be the limit of 12 moving the not-valid slots of the same-channel
clause; that was not traced. The runs that were written to find the
fault:

.. list-table::
   :header-rows: 1

   * - Run, seed
     - First failure on the frozen RTL
   * - ``protocol_random``, 1
     - ``ERROR 94.465 ns: segment in slot 3, expected in slot 2 (FIFO slot
       54): chan 77``, and later ``segment_packer.sv:544: window slot 2.0
       overwritten before it was staged``
   * - ``protocol_random``, 2
     - a segment of channel 24 at 103.873 ns without the error mark of a
       later burst control word
   * - ``protocol_random``, 3
     - a segment of channel 120 at 85.615 ns with wrong data
   * - ``window_overflow``, 1 to 3
     - the packer's window assertion
   * - ``second_opener``, 1 to 3
     - 40 errors, cases 0 to 19 (cases 20 to 22, two burst control words
       in different groups, pass on both)
   * - ``flush_drop``, 1 to 3
     - 4 errors, since the limit of 16 refuses nothing in its train

The packer's assertion fires in every seed of ``protocol_random`` on the
frozen RTL. With the frozen RTL's own rule in the bench model, the bench's
window check (more than 16 slots waiting after a write step) fires two
``clk_rx`` cycles ahead of the RTL's assertion, at 975.333 ns in seed 1.

PROTOCOL_ERRORS 7 against 8
---------------------------

The formal search of mutant 30 had left ``PROTOCOL_ERRORS`` one below the
model on an input with a burst control word without SOP on an idle channel
followed at the next word by one with SOP on another channel. The RTL opens
at most one burst a group, with its first burst control word, because it
reads one channel context a group; the later word only closed the open
burst and counted nothing. The model opened both bursts, as the interface
specification's section "Bursts" could be read, and counted rule 1 for the
second. Neither matched the other, and the specification did not say. The
RTL's silence was the fault: the ignored word may start a packet, whose
next burst then continues the old packet, so two packets reached egress as
one clean packet (design review, row R5-5). Release 1.1 counts a group with
a later burst control word once in ``PROTOCOL_ERRORS`` and poisons every
channel, and the model and the specification say so. Case 0 of
``+test=second_opener`` is that input, rebuilt from its description (the
search's exact stream was not kept): the frozen RTL reads
``PROTOCOL_ERRORS`` 1 against 2 and misses the error mark of channel 5's
EOP segment, and the patched copy passes.

Flush of an open burst
----------------------

After the release run the patch's model, bench and case files changed,
and its RTL part did not. A flush by ``rst_core_n`` ends an open burst, so
the rest of its words are discarded (interface specification, section
"Resets"), and the RTL does so because the decoder clears ``burst_open`` on
the flush. The reference model kept the burst open instead. The words after
the flush joined it, and its close wrote them, with the words from before
the flush, as a packet on a channel that the flush had made idle. The
bench's model wrote nothing for the burst, but it still took the rest of
its words into it and counted none of them in ``DISCARDED_WORDS``. No case
sent words of a burst after its flush, so neither fault showed (design
review, row R5-8). Both models now end the burst at the flush and keep the
CRC register, which runs on across ``rst_core_n``.

A case file can now hold a ``rst_core_n`` flush (record tag 7). The bench
plays the words ahead of it, waits until the link is quiet and egress has
drained, holds ``rst_core_n`` low for 40 ns and then plays the rest. The
reference model takes every segment that it wrote before the flush to have
left egress. Two cases at the end of the ``protocol`` set use it:

.. list-table::
   :header-rows: 1

   * - Case
     - Stream
     - Expected
   * - 18
     - SOP burst on channel 54, flushed after 7 data words, then 6 more
       words, a burst without SOP on 54 closed with EOP, and an SOP burst
       on 54 with 6 words
     - one packet of 3 segments (43 bytes), ``PROTOCOL_ERRORS`` 1,
       ``DISCARDED_WORDS`` 6
   * - 19
     - a packet on channel 55 with 4 segments written, its next burst
       flushed after 7 words, then 3 more words, an idle control word with
       EOP, and an SOP burst on 55 with 4 words
     - the 4 segments before the flush, no terminator, then a packet of 2
       segments, ``DISCARDED_WORDS`` 3, no protocol error

The other case sets came out of ``model/gen_cases.py`` unchanged. With the
patched copy remade by ``make eco-src``, the bench of the release
configuration passed:

.. code-block:: text

   signoff run signoff/ilkn_rx_eco1.toml --only lock,design,bench -j 4 --out build/s_bench

   PASS  design       14 of 14 items passed, 12 s
   PASS  bench        17 of 17 items passed, 136 s
   SIGNOFF PARTIAL ilkn_rx_eco1 (not signed off): 2 passed; not applicable: lock; not run: ...

The lock group had no locked copy to compare in that working folder. All 11 runs gave BENCH PASS, and ``protocol`` played 20 cases. It passed
with seeds 2 and 3 as well. The same streams with the old reference
model's results, its ``flush`` taken at the new record, fail that run:

.. code-block:: text

   ERROR 214.844 ns: build/oldmodel/cases/protocol.hex case 18: the bench model gives 3 segments, the reference model 12
   ERROR 214.844 ns: build/oldmodel/cases/protocol.hex case 18: DISCARDED_WORDS is 6 in the bench model, 0 in the reference model
   ERROR 324.023 ns: build/oldmodel/cases/protocol.hex case 19: PROTOCOL_ERRORS is 0 in the bench model, 1 in the reference model
   BENCH FAIL: 7 errors

The new cases with the old bench model (a scratch build of the bench with
only its ``core_flush`` as it was) fail as well, and the counter that the RTL
reads shows that it discards the 9 words after the two flushes:

.. code-block:: text

   ERROR 214.844 ns: eco/src/tests/cases/protocol.hex case 18: DISCARDED_WORDS is 0 in the bench model, 6 in the reference model
   ERROR 324.023 ns: eco/src/tests/cases/protocol.hex case 19: DISCARDED_WORDS is 0 in the bench model, 3 in the reference model
   ERROR 556.959 ns: protocol cases: DISCARDED_WORDS reads 33, expected 24
   BENCH FAIL: 3 errors

The patch was made again as ``diff -ruN`` of release 1.0's sources against
the mended copy. Applied with ``patch -F0`` to a fresh copy of ``rtl/``,
``tb/``, ``model/``, ``tests/`` and ``models/``, it gives the 22 RTL files
of the released copy byte for byte.

Clean-checkout ``make signoff``
------------------------------

``make signoff`` ran end to end in a clone of commit 6cd12f7 with an empty
``build/`` and an empty HOME, on this machine, with the formal and bench
work of this record's later sections beside it. It built release 1.0 from
synthesis to GDS, ran its sign-off and own checks, then made the ECO from
that database and ran the ECO configuration's sign-off and own checks. The
clone was moved forward to commit 6c9243e during release 1.0's sign-off,
before the ECO stage began. The commits between touch none of release
1.0's inputs (the patch's model, bench and cases, the window proof, CI, a
tools script and documents), and the ECO stage and its sign-off ran on
6c9243e's files, flush cases included. Make exited 0 after 213 minutes:

.. list-table::
   :header-rows: 1

   * - Step
     - End
     - Result
   * - release 1.0 layout to GDS
     - 77 min
     - final DEF equal byte for byte to release 1.0's
   * - release 1.0 sign-off and own checks
     - 132 min
     - SIGNOFF PASS, 29 checks; every own check passed
   * - ECO synthesis, netlist patch and layout
     - 165 min
     - final DEF equal byte for byte to release 1.1's
   * - ECO sign-off and own checks
     - 213 min
     - SIGNOFF PASS, 31 checks; every own check passed

.. code-block:: text

   SIGNOFF PASS ilkn_rx: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
   SIGNOFF PASS ilkn_rx_eco1: 31 passed; not applicable: antenna, rebuilt, levels
   hold_buffer_area: 5714 hold buffers, 458.5 um2 of 8331.5 um2 standard-cell area, 5.50 % (at most 10.0 %)
   vt_share: SLVT 6.42 % of cells (at most 28.00 %)
   m7_reservation: 1002 of 1002 tracks free inside the reserved channels, which hold 33.33 % of the tracks
   scan shift: PASS
   reset xcheck (netlist): PASS
   reset xcheck (RTL): PASS

Every figure of both runs equals the records (release 1.0: setup +26.5
ps, hold +9.8 ps, 8,262.3 um2, 50.52 mW; release 1.1: setup +24.0 ps,
hold +9.8 ps, 8,331.5 um2, 50.57 mW, IR drop 2.69 %, 1,530 cells added and
901 removed). Release 1.0's lock check had no locked copy beside the clone
to compare (N/A). Before the ECO's sign-off we gave the clone one, and that
check passed. The ECO's bench, coverage and mutant checks ran with cases 18
and 19 of ``protocol`` (bench 17 of 17, coverage 3 of 3, mutants 2 of 2,
gate-level runs 22 of 22).

The release run was then repeated in the same clone, moved to commit
959cc99 (documents only since 6c9243e), with the build that ``make
signoff`` had left. ``signoff run signoff/ilkn_rx_eco1.toml --release``
took 45 minutes and gave the same figures:

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  frozen       6 of 6 items passed, 501 s
   PASS  mutants      2 of 2 items passed, 1471 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       10 of 10 items passed, 258 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS ilkn_rx_eco1: 31 passed; not applicable: antenna, rebuilt, levels

Not checked
-----------

- The release run was made in the working checkout with release 1.0's
  build taken from an earlier clean rebuild. ``make signoff`` from a clean
  checkout ran later (section above).
- The window bound of rule 6 at 12 slots was not proved at the release.
  It was proved afterwards, with the same RTL, by induction with a
  potential in half slots (record "Window and commit bounds", section
  "Release 1.1").
- Mutant 30 of the main draw and mutants 91 and 97 of the control draw
  survive the bench. 91 and 97 are proved equal on the RTL of both
  releases (record "Bench mutants of release 1.1"), and 30 on release
  1.1's by the window proof.
- Release 1.0's configuration was not run with ``--release`` again in the
  clean checkout; its plain run there passed.
