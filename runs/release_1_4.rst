Release 1.4: the owed-terminator drain
======================================

Release 1.4 mends a fault that ``ilkn_rx`` and ``ilkn_rx_fifo32`` release
1.3 share: the drain of owed terminators refused bursts that the FIFO had
room for on links that leave the write port room. The repair changes the
drain in ``channel_context``, so both blocks were laid out again from their
floorplans. A new run takes about half an hour to the routed design here,
and it leaves no ECO of an ECO behind. Release 1.0's layout and its ECO to
release 1.1 still build at commit a185e86 (``make eco-layout``), and their
scripts stay in the tree, outside the build and CI.

Fault and fix
-------------

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Fault
     - Cause and fix
     - Test (fails before, passes after)
   * - With terminators owed, a burst that the FIFO had room for was
       refused for the drain whenever its refusal owed nothing (an SOP
       burst on an idle channel), also while the write backlog held the
       drain and while later groups opened no burst. In rule 6's example
       the burst on channel 170 was refused with 211 of 256 slots free
     - The drain took a group whose opened burst was free as soon as its
       channel owed and a slot was free, and refused free bursts without
       waiting for a group that opens none. The drain now writes only in a
       group that opens no packet burst (a burst that rules 3 and 4 drop
       opens none), and a burst is refused for it only once it has waited
       128 cycles with a slot free, as any burst was before (commit
       0d1c2d0). The wait limit, the backlog limit of 8, the 18 slots kept
       for an open burst and the bound of ``136 x R`` cycles are unchanged
     - ``drain_example`` (rule 6's example), ``drain_stall_gaps`` (an egress
       stall, then every other group empty) and ``drain_typical`` (48 owed,
       then a 72%-valid link), at both depths

Runs of release 1.3's ``channel_context.sv`` with the new bench, in the
simulator:

.. code-block:: text

   drain_example, depth 64 and 32:
     ERROR 228.465 ns: segment mismatch (expected chan 170 SOP, seen chan 165 terminator)
     OVERFLOW_DROPS counted 2 (PSLVERR 0), expected 1
     0 packets of channel 170 at egress, expected 1
   drain_stall_gaps, depth 64: the first 119 packets of channel 252 refused, at most 9 opened before 18 segments were free
   drain_stall_gaps, depth 32: the first 56 packets of channel 252 refused, at most 9 ...
   drain_typical, depth 64: ERROR 462.465 ns: segment mismatch (expected chan 168 SOP, seen chan 47 terminator)
   drain_typical, depth 32: ERROR 398.465 ns: segment mismatch (expected chan 80 SOP, seen chan 45 terminator)

Bench
-----

The bench's scoreboard and the reference model were brought to the new
rule from its text by an engineer other than the RTL's author. The model's
generated cases did not change at either depth. The ``overflow`` run's
owed-terminator cases now expect the bursts on channels 20 and 21 to be
admitted (11, 10 and 10 of them, where release 1.3 refused one each), and
the derivative's ``owed_limit`` prints how often the drain was overdue.
Lines from the bench logs of the two whole sign-off runs below:

.. code-block:: text

   drain, rule 6 example: terminator of channel 165 written in link cycle 14 of the example, 3 after the group of 170
   drain, egress stall with every other group empty: 197 of 200 packets of channel 252 admitted, the first 3 refused, 9 allowed; OVERFLOW_DROPS 247 for 239 owing channels
   drain, egress stall with every other group empty: last owed terminator at egress 418.0 ns after room came back, 608.0 ns allowed
   drain, typical link after a stall: 51 bursts refused for room in the stall, 0 behind the write backlog and 0 for the drain under traffic; 48 terminators drained, drain overdue in 0 cycles
   (depth 32) drain, egress stall with every other group empty: 197 of 200 packets of channel 252 admitted, the first 3 refused, 9 allowed; OVERFLOW_DROPS 119 for 111 owing channels
   (depth 32) owed limit: drain overdue in 2 cycles, 2 bursts refused for it

With release 1.3's drain, 81 of channel 252's 200 packets were admitted
at depth 64 and 144 at depth 32. The drain's overdue path is now reached
by bench runs: ``owed_line_rate``, ``owed_idle_groups`` and
``drain_stall_gaps`` at depth 64 (one cycle and one refused burst each,
during the stall, where room would have refused it too) and ``owed_limit``
at depth 32 (two cycles, two bursts refused with room free). These counts
come from a probe that is not part of the bench.

The three new cases depart from the text of the cases in two places. The
stall of ``drain_stall_gaps`` uses the bench's common set-up (fill bursts on
channels 240 to 247 and refused SOP bursts on 248 and 249) instead of
one-burst packets on 250 to 255, which is why release 1.3 refused 119 and
56 of its packets rather than 71 and 30. Its allowance of nine packets
refused before 18 slots are free (five ``clk_core`` and eight ``clk_rx``
cycles from the first egress beat) is the bench's own. ``drain_example``
runs with credits free, so its FIFO figures differ from the text's.

Proofs
------

The window, commit and allocation proofs pass at both depths on the new
drain, with the drain's wait count cut (record "Window and commit bounds",
section "Release 1.4"). The bound of ``136 x R`` cycles for ``R`` owing
channels is argued, not proved.

Layouts
-------

Both layouts were made from the floorplan on this machine with four
threads a stage. ``ilkn_rx`` was routed in detail with eight threads (21
minutes), the derivative with four (44 minutes), beside each other.

.. list-table::
   :header-rows: 1

   * - Layout
     - RTL
     - Setup at SS, ``clk_rx``: global route / after extraction (flow's report)
     - Global-route overflow
     - Repair stage
   * - ``ilkn_rx`` 1.4
     - 0d1c2d0
     - +25.5 / +9.3 ps
     - 20 tracks on 20 edges, none short
     - ``hold12478`` (BUFx2, 320.9 ps at SS) to its LVT twin
   * - ``ilkn_rx_fifo32`` 1.4
     - 0d1c2d0
     - +31.4 / +9.8 ps
     - 140 tracks on 135 edges, none short
     - a scan flop driving ``hold10005`` (324.0 ps at its input) to its
       LVT twin

The repair stage first buffered both misses, as on release 1.3. On the
derivative the router then moved a net that the buffer did not touch: the
``ren_in`` net of a context register file, near the markers that the
router reports between abutting register files, came out touching the
macro's VSS on M4. The router's markers named it, and the own clock
report's extraction stopped on it ("Net _029340_ touches metal of another
net"). Routing the net again from fresh guides gave the same wire three
times. The stage now swaps the drivers of the missing pins to a faster
threshold flavor first, which keeps every wire, and buffers only where that
does not clear the misses. It also sets the routing layers as the other
stages do, and fails if a route leaves a marker that names a signal net.
That check was run on the derivative's shorted route and failed with
"1 nets left in markers after the route: _029340_".

Sign-off
--------

``signoff run signoff/ilkn_rx.toml --record -j 6`` on commit 5092a36 took
44 minutes and gave SIGNOFF PASS:

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 236 s
   PASS  bench        18 of 18 items passed, 1050 s
   PASS  coverage     3 of 3 items passed, 1184 s
   PASS  slack        69 of 69 items passed, 1218 s
   PASS  drc          3 of 3 items passed, 1547 s
   PASS  gatesim      24 of 24 items passed, 1547 s
   PASS  ir           2 of 2 items passed, 1632 s
   PASS  mutants      2 of 2 items passed, 1739 s
   PASS  clocks       21 of 21 items passed, 2602 s
   PASS  faults       12 of 12 items passed, 81 s
   SIGNOFF PASS ilkn_rx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Its figures: setup +21.2 ps at SS, hold +13.3 ps at FF (every mode),
static IR drop 2.77% (19.4 mV), 51.11 mW, 8,428.2 um2 of cells, 59,247
placed cells, 482,852 um of wire and 788,574 vias, no DRC marker, coverage
99.7% of lines, mutants 96.7% and 90% of the control set, and 43.0 ps of
clock-pin slew at TT. Mutants 31 (the packer's stage mask), 91 (bit 0 of
the history age's increment) and 98 (a history age bit that is always 0)
survive, the same three lines as in release 1.3's draw under new numbers.
An earlier partial run on the layout before the repair stage's change
(``--only`` with the 24 checks that need no bench) passed 23 of them.
``goals`` failed there only because that run made no bench figures.

The derivative's whole run, ``signoff run signoff/ilkn_rx_fifo32.toml
--record -j 6`` on commit 5891f6d, took 52 minutes and gave SIGNOFF PASS:

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 216 s
   PASS  slack        69 of 69 items passed, 1119 s
   PASS  bench        18 of 18 items passed, 1564 s
   PASS  coverage     3 of 3 items passed, 2128 s
   PASS  ir           2 of 2 items passed, 2473 s
   PASS  gatesim      24 of 24 items passed, 2502 s
   PASS  drc          3 of 3 items passed, 2514 s
   PASS  mutants      2 of 2 items passed, 2696 s
   PASS  clocks       21 of 21 items passed, 2945 s
   PASS  faults       12 of 12 items passed, 91 s
   SIGNOFF PASS ilkn_rx_fifo32: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Its figures: setup +23.8 ps at SS, hold +13.7 ps at FF (shift mode; +14.1
in functional mode), static IR drop 2.45% (17.1 mV), 56.18 mW, 8,494.4 um2
of cells, 60,250 placed cells, 498,834 um of wire and 810,409 vias, no DRC
marker, coverage 99.7% of lines, mutants 93.3% and 90% of the control set,
and 41.3 ps of clock-pin slew at TT. Mutants 13 (a statistics bit past
2^29 errors), 31, 91 and 98 survive.

Own checks and hand-off
-----------------------

.. list-table::
   :header-rows: 1

   * - Check (``make own-checks``, ``make handoff``)
     - ``ilkn_rx`` 1.4
     - ``ilkn_rx_fifo32`` 1.4
   * - ``clk_rx`` at SS: insertion / skew
     - 303.1 / 32.0 ps
     - 304.7 / 37.8 ps
   * - ``clk_core`` at SS
     - 246.3 / 17.0 ps
     - 267.5 / 20.3 ps
   * - ``scan_clk`` at SS
     - 307.5 / 32.5 ps
     - 310.0 / 40.3 ps
   * - clock-pin slew at TT
     - 44.3 ps
     - 41.1 ps
   * - hold buffers
     - 5,529, 480.1 um2, 5.70%
     - 6,411, 540.0 um2, 6.36%
   * - SLVT
     - 3.31% of 59,247 cells
     - 5.35% of 60,250 cells
   * - M7 band
     - 1,002 of 1,002 tracks free
     - 969 of 969 tracks free
   * - scan shift, reset check on netlist and RTL
     - pass
     - pass

``make handoff`` and ``make -f fifo32/fifo32.mk handoff`` passed every
read-back, the abstract placed in R0 and MX in a trivial top included.

CI: ``bash .ci/run`` passed in a clean clone of commit 5092a36 with an
empty HOME, 14 checks, in 20 minutes beside ``ilkn_rx``'s sign-off.

Rebuild from a clean checkout
-----------------------------

Both blocks were rebuilt from a clean clone of commit 704ad9b, with an
empty build folder, on a machine other than the one that made the release.
``make macro-views build/layout/final.gds build/layout/final.v
build/layout/8_route.odb`` and the same targets through
``fifo32/fifo32.mk`` (the targets that ``make signoff`` needs) ran side by
side, with four threads a stage and the detailed router at eight and four
threads, in 39 and 68 minutes. ``make signoff`` then ran in a second clean
clone of the same commit on that build folder: it made the register-file
views, the GDS and the routed netlists again, found every layout stage up
to date, and ran both whole sign-offs and the own checks in 59 minutes.

The final DEF and GDS of both blocks are byte for byte those of the
release (``runs/release_1_4.sha256``; ``grep -v '^#'
runs/release_1_4.sha256 | sha256sum -c`` in the build passed for all four
files). Both sign-offs gave SIGNOFF PASS with 30 checks, ``record``
included, which found every recorded figure again:

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS ilkn_rx: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   figures: ... power_mw=51.108 period_ns=0.9412 setup_slack_ns=0.02117 hold_slack_ns=0.013282 ...
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS ilkn_rx_fifo32: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   figures: ... power_mw=56.176 period_ns=0.9412 setup_slack_ns=0.023849 hold_slack_ns=0.013701 ...

The own checks (clock report, hold-buffer area, SLVT share, M7 band, scan
shift through all 16 chains, reset check on netlist and RTL) passed on
both with the figures of the table above. ``make handoff`` and ``make -f
fifo32/fifo32.mk handoff`` in the same clone passed every read-back; the
views of each corner carry that corner's delays (``eg_valid`` clock to
output in ``ilkn_rx``'s first table entry: 373.5 ps at SS, 267.1 at TT,
209.4 at FF).

Before this rebuild the derivative's make file routed with the default
eight threads, while its release had been routed with four from the
command line; commit 704ad9b pins four in ``fifo32/fifo32.mk``. CI
(``bash .ci/run`` in a clean clone of 704ad9b, empty HOME and an emptied
environment but for PATH) passed 14 checks in 19 minutes beside the
rebuild.

Not checked
-----------

* The bound of ``136 x R`` cycles is argued, not proved.
* The three new bench runs check the outcomes at egress and in the
  counters. The cycle in which ``drain_example``'s owed terminator is
  drained comes from the scoreboard, and the design is held to it only
  through the order of segments at egress.
* The bench runs ``drain_typical`` with one seed. The simulator and
  Verilator draw different streams from it. A probe outside the bench ran
  ``drain_typical`` with ``+seed=1`` to ``+seed=20`` at both depths in
  Verilator, with the bench binaries of the clean-checkout sign-offs of
  commit 704ad9b: all 40 runs passed, with 8,426 to 8,949 segments checked
  each, 0 bursts refused for the drain or behind the write backlog under
  traffic, the drain never overdue, and all 48 terminators drained.
* The repair stage's swap was not judged for hold on its own. The flow's
  report after it and sign-off's ``slack`` cover the whole design.
