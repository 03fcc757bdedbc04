Release 1.3: repairs of both blocks
====================================

Release 1.3 mends faults that ``ilkn_rx`` release 1.1 and ``ilkn_rx_fifo32``
release 1.2 share, and lays both blocks out again from their floorplans.
The repairs change the RTL of the APB crossing and of the channel context,
so a new run was cleaner than a second ECO of release 1.1's routed block,
and the machine that held the earlier builds had been replaced. The
sources of release 1.1 (release 1.0's RTL with the ECO patch applied) are
now the block's own sources, and the derivative's patch applies to them.
Release 1.0's layout and the ECO to release 1.1 build at commit a185e86
(``make eco-layout``), and their scripts and patch stay in the tree,
outside the build and CI.

Faults and fixes
----------------

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Fault
     - Cause and fix
     - Test (fails before, passes after)
   * - A reset of ``pclk`` alone desynchronized the ``clk_rx`` register
       crossing: the first access after it could take the answer of the
       abandoned ``STAT_LOW`` (720 for a read of ``DISCARDED_BURSTS``), and
       an old ``HW_THRESHOLD`` write could be carried out again after a
       ``clk_rx`` reset
     - ``req_toggle`` was cleared by ``rst_apb_n`` while ``ack_toggle`` and
       the held bundle kept their values. The toggle is now cleared only
       while ``clk_rx`` is in reset, when the ``clk_rx`` side copies it,
       and no request is launched during ``rst_apb_n`` (commit d6b6ebc)
     - ``apb_reset_answer`` (both parities, read and write) and
       ``apb_reset_replay``, at both depths. Before: ``0x024`` read
       ``0x2d0``, ``HW_THRESHOLD`` read ``0x30`` and ``0x19``. After: pass,
       the first access waiting 184 ns
   * - Owed terminators shut admission with the FIFO empty (111 owing at
       depth 32, 239 at 64: none of 600 bursts admitted), and one busy
       channel could hold the drain
     - Rule 6 kept room for every owed terminator, the drain wrote only in
       groups that opened nothing, and only for the lowest owing channel.
       Rule 6 no longer counts owed terminators; a pick walks the owing
       channels round and round and the drain takes any group that opens
       nothing or a burst whose refusal owes nothing, or any burst of
       another channel after 128 cycles of waiting (section
       "Owed-terminator drain")
     - ``owed_line_rate``, ``owed_idle_groups`` and ``owed_drain_order``
       at both depths. Before: 0 of 600 and 0 of 400 admitted, channel 90's
       terminator 289 ns late. After: see section "Bench"
   * - The own clock report timed the routed database on placement
       estimates (37.9 ps of clock-pin slew where sign-off read 60.9 ps)
     - ``scripts/clock_report.tcl`` extracts the routed wires with the
       kit's rules and times the SPEF; an open or short fails it (commit
       078a668)
     - planted faults ``clock_sink_far`` (now an open net) and the new
       ``clock_branch_slow`` (87.3 ps of ``clk_core`` skew at SS)
   * - The written reason of the commit-pointer exception described four
       words written ahead of the pointer
     - The reason now says that the word and the Gray pointer move at the
       same ``clk_rx`` edge and that ``clk_core`` loads the word two edges
       after its first synchronizer stage takes the pointer (commit
       44c598e)
     - none; the constraint is unchanged
   * - The derivative's third layout missed clock slew at TT (60.9 ps), and
       the first layout of the repaired RTL missed it on ``ilkn_rx`` (76.8
       ps by the own report, 75.1 ps by sign-off's ``clocks``)
     - Leaves are wired on M2 and M3 inside their cluster, which the tree
       builder's M5 estimate does not see. Leaves now aim at 45 ps with at
       most 32 sinks (commit 2a2dea9)
     - the own clock report and sign-off's ``clocks`` on the final layouts

Owed-terminator drain
---------------------

The drain was repaired in two steps. The first step took the owed count
out of rule 6, let the drain run in any group and searched the owing
channels round and round, as a tree of pairs so that the pick meets the
clock (a first search written as two serial chains missed the 941 ps clock
by about 1.3 ns in the synthesis estimate). A drain beside an admitted
burst opened in the same group let a group set aside seven items, and the
window proof failed, so the drain's group refuses its burst. A reviewer
with only the documents and the model (design review, rows R7-1 to R7-5)
then showed that refusing any burst spreads: a refused continuation owes a
terminator in turn. In the reference model, with 256 channels at full
rate, 7- and 9-word bursts and 40-burst packets, one refusal for room cost
144 to 156 refusals and 2,863 to 5,282 discarded bursts. The second step
refuses only a free burst (its refusal owes nothing), and any burst of
another channel only after the drain has waited 128 cycles with room:

.. list-table::
   :header-rows: 1

   * - Wait limit (cycles)
     - 32
     - 64
     - 128
     - 256
   * - refusals after one refusal for room, reference model
     - 22 to 29
     - 14 to 18
     - 6 to 13
     - 8 to 11

The RTL and the model were compared segment for segment on 16 scratch links
at both depths, a link that makes the drain wait out its limit among them.
On the repaired RTL, with 111 channels owing at depth 32, the drain writes
one terminator a cycle as room returns, and with 239 at depth 64 it writes
them over 345 cycles. The window, commit and allocation proofs pass at both
depths (record "Window and commit bounds", section "Release 1.3"), the
allocation check now without the owed margin, so CI runs it. The bound of
136 x R cycles for R owing channels is argued, not proved.

Bench
-----

The new bench runs are ``apb_reset_answer``, ``apb_reset_replay``,
``owed_line_rate``, ``owed_idle_groups``, ``owed_drain_order`` and
``owed_drain_wrap``, in one comma list at each depth. The bench's own
scoreboard was brought to each step of the drain from the rule text by an
engineer other than the RTL's author, and the derivative's ``owed_limit``
now checks that the drain writes the terminators and the stream is then
admitted. Lines from sign-off's bench logs on the final sources (``ilkn_rx``
whole run on bbc7aeb, the derivative's bench run on 0fc4bfd):

.. code-block:: text

   DISCARDED_BURSTS read after an abandoned STAT_LOW read, even count of accesses: first access after rst_apb_n took 184.0 ns
   HW_THRESHOLD after rst_rx_n and then rst_apb_n: first access after rst_apb_n took 20.0 ns
   owed terminators, line rate: 600 of 600 bursts admitted, 0 counted in OVERFLOW_DROPS, egress busy in 414 of 414 clk_core cycles after 160 clk_rx cycles of start-up
   owed terminators, line rate: last owed terminator at egress 229.0 ns after room came back, 608.0 ns allowed
   owed terminators, drain order: terminator of channel 90 at egress 61.0 ns after room came back, that of channel 7 61.0 ns
   owed terminators, walk across channel 128: terminators at egress in the order 201 3 40 41 42 43 44 100
   (depth 32) owed terminators, line rate: 580 of 600 bursts admitted, 20 counted in OVERFLOW_DROPS, egress busy in 414 of 414 clk_core cycles after 160 clk_rx cycles of start-up
   (depth 32) owed terminators, line rate: last owed terminator at egress 109.0 ns after room came back, 335.1 ns allowed
   (depth 32) owed limit: admission resumed with 0 owed, 130 clk_rx cycles after the last refused continuation

Before the repair the same runs read 0 of 600 and 0 of 400 bursts admitted
at both depths, and channel 90's terminator came 289 ns after room. The
APB runs failed with ``0x024`` reading ``0x2d0`` and ``HW_THRESHOLD``
reading ``0x30`` and ``0x19``.

Mutants 26 (the pick's comparator for channel 61 alone), 31 (the packer's
stage mask) and 91 (the drain's two-cycle skip window) survive at depth 64,
and 99 (a history age bit that is always 0) looks equivalent, by argument
only. Directed runs that should kill 26 and 91 were drafted but not run.

Layouts
-------

The layouts of both blocks were made from the floorplan on this machine,
with four threads a stage and eight for detailed routing.

.. list-table::
   :header-rows: 1

   * - Layout
     - RTL
     - Leaves
     - Setup at global route / after extraction (flow's report)
     - DRC
     - Clock-pin slew at TT, own report
   * - ``ilkn_rx`` of release 1.0's RTL (equal byte for byte to the
       released DEF)
     - release 1.0
     - 55 ps, up to 64 sinks
     - +25.8 / +8.7 ps
     - 0
     - 46.4 ps
   * - ``ilkn_rx``, first drain step
     - 7f001bb
     - 55 ps, up to 64 sinks
     - +18.8 / +5.4 ps
     - 0
     - 76.8 ps (sign-off: 75.1 ps, 34 pins over 60)
   * - ``ilkn_rx``, first drain step, trial of the new leaves
     - 7f001bb
     - 45 ps, up to 32 sinks
     - +18.6 / +5.9 ps
     - 0
     - 37.0 ps
   * - ``ilkn_rx_fifo32``, release 1.2's RTL with the APB repair
     - d6b6ebc
     - 45 ps, up to 64 sinks
     - +27.1 / -0.6 ps
     - 0
     - 51.8 ps
   * - ``ilkn_rx_fifo32``, first drain step
     - 7f001bb
     - 45 ps, up to 64 sinks
     - +27.5 / +15.3 ps
     - 0
     - 56.7 ps
   * - ``ilkn_rx`` 1.3
     - 10b9238
     - 45 ps, up to 32 sinks
     - +34.5 / +22.6 ps
     - 0
     - 39.4 ps
   * - ``ilkn_rx_fifo32`` 1.3
     - 10b9238
     - 45 ps, up to 32 sinks
     - +26.4 / +2.0 ps
     - 0
     - 52.3 ps

The flow's own report after extraction reads setup about 18 ps lower than
sign-off: on release 1.0's layout it read +8.7 ps where sign-off had read
+26.5 ps. The leaf that missed on the first drain step's layout had 54
sinks and 58 um of wire, 152 segments of it on M2 and 72 on M3, behind a
driver whose own slew was 27.7 ps.

The own clock report on extracted wires reads, on release 1.0's layout,
300.4 / 43.3 ps of insertion and skew on ``clk_rx`` at SS, 267.8 / 42.7 on
``clk_core`` and 304.2 / 54.7 on ``scan_clk`` (the estimates had read
301.3 / 31.4 on ``clk_rx``), and 46.4 ps of slew at TT where sign-off had
read 45.3 ps.

Sign-off
--------

``signoff run signoff/ilkn_rx.toml --record -j 6`` on commit bbc7aeb took
38 minutes and passed 28 checks. It failed one, ``faults``: the planted
slow clock branch made the own clock report fail on ``scan_clk`` skew
(105.5 ps) and insertion (389.4 ps) at SS, while the fault expected the
message on ``clk_core`` (54.6 ps there on this layout). The fault now
expects any skew miss at SS, and ``--only faults`` on commit 0fc4bfd
passed 12 of 12.

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 184 s
   PASS  equiv        6 of 6 items passed, 194 s
   PASS  rtl          7 of 7 items passed, 452 s
   PASS  electrical   19 of 19 items passed, 517 s
   PASS  slack        69 of 69 items passed, 518 s
   PASS  coverage     3 of 3 items passed, 695 s
   PASS  bench        18 of 18 items passed, 726 s
   PASS  power        5 of 5 items passed, 1066 s
   PASS  ir           2 of 2 items passed, 1267 s
   PASS  routing      6 of 6 items passed, 1323 s
   PASS  gatesim      24 of 24 items passed, 1528 s
   PASS  drc          3 of 3 items passed, 1540 s
   PASS  mutants      2 of 2 items passed, 1684 s
   PASS  clocks       21 of 21 items passed, 2217 s
   FAIL  faults       11 of 12 items passed, 102 s
           fail clock_branch_slow: the command exited with 2 and did not print 'clk_core ss: skew'
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL ilkn_rx (not signed off): 28 passed; failed: faults; not applicable: frozen, antenna, rebuilt, levels, record

Its figures: setup +30.3 ps at SS, hold +11.3 ps at FF (both in the test
modes), static IR drop 2.79% (19.5 mV), 51.15 mW, 8,404.5 um2 of cells,
58,160 placed cells, 471,856 um of wire and 774,118 vias, no DRC marker,
coverage 99.7% of lines and 99.2% of branches, mutants 93.3% and 90% of
the control set, and 38.2 ps of clock-pin slew at TT.

The second whole run, ``signoff run signoff/ilkn_rx.toml --record -j 6`` on
commit 58f4dba, gave SIGNOFF PASS:

.. code-block:: text

   PASS  bench        18 of 18 items passed, 832 s
   PASS  electrical   19 of 19 items passed, 926 s
   PASS  slack        69 of 69 items passed, 927 s
   PASS  coverage     3 of 3 items passed, 929 s
   PASS  power        5 of 5 items passed, 1541 s
   PASS  ir           2 of 2 items passed, 1676 s
   PASS  drc          3 of 3 items passed, 1689 s
   PASS  mutants      2 of 2 items passed, 1840 s
   PASS  clocks       21 of 21 items passed, 2464 s
   PASS  faults       12 of 12 items passed, 78 s
   SIGNOFF PASS ilkn_rx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Its figures: setup +30.3 ps at SS, hold +11.3 ps at FF, static IR drop
2.79%, 51.15 mW, 8404.5 um2 of cells, 58160 placed cells, no DRC marker,
mutants 96.7% and 90% of the control set, and 38.2 ps of clock-pin slew
at TT.

The derivative's whole run, ``signoff run signoff/ilkn_rx_fifo32.toml
--record -j 6`` on commit 0fc4bfd, took 55 minutes and passed 27 checks,
faults 12 of 12 among them. It failed two:

.. code-block:: text

   FAIL  electrical   16 of 19 items passed, 1692 s
           fail slew/func/SS: 1 pins over; worst hold12985/Y 0.4624 ns (at most 0.32)
   FAIL  clocks       21 of 22 items passed, 3200 s
           fail pending/slew/*: nothing fails under the pending row ilkn_rx_fifo32:clocks:slew/*: remove the row
   SIGNOFF FAIL ilkn_rx_fifo32 (not signed off): 27 passed; failed: clocks, electrical

The clock slew passed; only the pending row of release 1.2, removed from
the list while the run went on, was stale. ``hold12985`` is a BUFx2 that
hold repair put in front of twelve write-mask pins of a FIFO register file
(60 fF of pins, 8 um of wire). Swapping it to its SLVT twin, which keeps
the routed wires, still read 327 ps, while its hold slack at FF stayed at
51.5 ps. The new stage ``flow/repair.tcl`` between the detailed route and
the final DEF therefore buffers such nets as an ECO: it counts the misses
on extracted wires in one session, and in a second one buffers the net with
every routed cell held, routes the two changed nets again, puts the fill
back and counts the misses again (1 found, 1 buffer added, 0 left). The
router's own check after it lists 9 markers, all of metal spacing between
the blockages of abutting 128x64 register files, which the router reports
on every layout and sign-off's deck does not. On ``ilkn_rx`` the stage finds
no miss and passes the DEF on byte for byte.

The whole run on the repaired layout, on commit 6cac90c, took 47 minutes
and gave SIGNOFF PASS:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 846 s
   PASS  slack        69 of 69 items passed, 848 s
   PASS  bench        18 of 18 items passed, 1719 s
   PASS  coverage     3 of 3 items passed, 1768 s
   PASS  drc          3 of 3 items passed, 2082 s
   PASS  power        5 of 5 items passed, 2134 s
   PASS  ir           2 of 2 items passed, 2230 s
   PASS  mutants      2 of 2 items passed, 2300 s
   PASS  clocks       21 of 21 items passed, 2496 s
   PASS  faults       12 of 12 items passed, 82 s
   SIGNOFF PASS ilkn_rx_fifo32: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Its figures: setup +12.4 ps at SS (functional mode), hold +12.9 ps at FF
(test modes), static IR drop 2.53% (17.7 mV), 56.27 mW, 8,473.6 um2 of
cells, 59,682 placed cells, 486,988 um of wire and 802,738 vias, no DRC
marker, coverage 99.7% of lines and 99.2% of branches, mutants 93.3% and
90% of the control set, and 50.6 ps of clock-pin slew at TT. The own
checks and the hand-off read-back passed again on the repaired layout,
with the figures of the table below.

Own checks and hand-off
-----------------------

``make -k own-checks`` passed on both blocks' final layouts:

.. list-table::
   :header-rows: 1

   * - Check
     - ``ilkn_rx`` 1.3
     - ``ilkn_rx_fifo32`` 1.3
   * - insertion / skew at SS, clk_rx
     - 296.5 / 24.9 ps
     - 307.0 / 37.7 ps
   * - insertion / skew at SS, clk_core
     - 247.6 / 14.8 ps
     - 265.2 / 21.2 ps
   * - insertion / skew at SS, scan_clk
     - 308.5 / 33.7 ps
     - 310.8 / 37.7 ps
   * - clock-pin slew at TT
     - 39.4 ps
     - 52.3 ps
   * - hold buffers
     - 5,953, 498.7 um2, 5.93%
     - 6,677, 572.5 um2, 6.76%
   * - SLVT
     - 4.35% of 58,160 cells
     - 4.16% of 59,682 cells
   * - M7 band
     - 1,002 of 1,002 tracks free
     - 969 of 969 tracks free
   * - scan shift, reset check on netlist and RTL
     - pass (8,757 flops in 16 chains)
     - pass

``make handoff`` and ``make -f fifo32/fifo32.mk handoff`` passed every
read-back, the abstract placed in R0 and MX in a trivial top included.
The 1,222 signal pins of the floorplan equal those of release 1.0's routed
DEF.

Not done
--------

* The bound of 136 x R cycles on an owed terminator's wait is argued, not
  proved, and no bench run drives the drain to its limit of 128 cycles.
* Mutants 26, 31 and 91 survive at depth 64 (section "Bench"); the
  derivative's mutants were last run before the fix of ``owed_limit``.
* The review's spreading case (R7-2) is measured in the reference model
  only, which assumes room; no bench run covers it.
* ``make signoff`` was not run end to end from a clean checkout; the layouts
  and sign-off runs above were made in the working build, stage by stage,
  and the two blocks' final DEFs were renamed by hand to
  ``8_detail_route.def`` when the repair stage came in, so that make would
  not route them again.
* ``owed_bad_word`` runs at depth 64 only. The new channel list of
  ``owed_drain_wrap`` came after the derivative's first whole run and
  passed at depth 32 in CI.

CI: ``bash .ci/run`` passed in a clean clone of commit 9e35c53 with an empty
HOME, 14 checks, in about 21 minutes beside the derivative's sign-off.
