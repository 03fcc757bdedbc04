Design review
=============

The architecture plan was reviewed before design work by reading it against
the requirements and working concrete cases through it. Each row below is a
fault shown with a failing case. Rows DR-1 to DR-12 were fixed in the plan
before any RTL was written. Rows R2-1 to R2-4 come from a second reading of
the plan and were fixed in the specification and the RTL while the design
went on. Row R3-1 is a change of the plan's commit pointer crossing, found
by the read side's unit bench, and had the same treatment. Row R4-1 was
found by the crossing check of sign-off and fixed before the RTL freeze.
Rows R4-2 and R4-3 were found by the bench after the freeze and changed the
interface specification only. Rows R4-4 and R4-5 came from a reading of the
signed-off layout and its checks after the freeze, and changed the
floorplan and two of the project's own checks. Rows R5-1 to R5-9 come from
two readings of the change to rule 6 for release 1.1, each by a reviewer
who had only the requirements, the specification and the proposed change,
and who worked cases through it on a copy of the reference model with a
window measure of their own (no RTL was read). The first reading
rejected a test on every burst at 16 slots. The second reviewed a limit
of 12 with at most one opening burst control word a group, and its
fixes are in release 1.1's patch. Rows R6-1 to R6-13 come from a reading of
the derivative ``ilkn_rx_fifo32`` by a reviewer who had only the
requirements, the specification with the derivative's plan, the interface
and the derivative's limits, and who worked cases through it with a cycle
model of their own. The reading ran beside the derivative's first
placement, which the outline derivation needed, and ended before its
routing. Rows R7-1 to R7-5 come from a reading of the first version of
release 1.3's owed-terminator drain by a reviewer who had only the
requirements, the specification, the interface and a copy of the reference
model, and who worked cases through it with a drain written from the text
(no RTL was read). Row R7-6 is a fault of release 1.3's drain that release
1.4 mends. The
counterexamples of the protocol model check, which changed the allocation
step and four packet rules, are in the specification, section "Model
checking".

.. list-table::
   :header-rows: 1
   :widths: 6 36 9 27 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-1
     - A burst control word closes channel 3 and opens channel 9, and an idle
       with EOP five words later closes channel 9 in the same group. The
       context and statistics macros can take only one update per cycle,
       and the plan allowed only one close.
     - serious
     - Two closes per group are taken. A pair on one channel merges, and
       otherwise the second waits in a one-entry queue, which is enough
       because closes exceed opens by at most one.
     - ``+test=two_closes`` at every word position; Murphi
       ``context_pipeline.m``
   * - DR-2
     - FIFO nearly full with credits withheld, then a 32-word burst opens
       with 16 segments still in the pipeline. Counting room from the macro
       pointers lets the writer overwrite unread entries. Bursts over
       BurstMax and terminators written inside an open burst break the
       count as well.
     - serious
     - Allocation pointer in segments, ahead of the write; admission
       reserves a whole BurstMax burst, its terminators and owed
       terminators; bursts over BurstMax are cut at 16 segments.
     - ``+test=overflow`` at the admission boundary with 7- and 32-word
       bursts at each offset and a 42-word burst, with a write-pointer
       assertion; Murphi ``channel_messages.m``
   * - DR-3
     - Channels 5 and 7 interleaved, and the word that resumes channel 5
       has a flipped channel bit and a bad CRC. The plan delivered the
       burst on channel 4, and channel 5's packet left 256 bytes short and
       marked good.
     - serious
     - The burst opened by a bad word is dropped, and a poison register
       marks every packet open at that moment as errored at its next
       burst.
     - ``+test=crc_errors``, two interleaved channels with one channel bit
       flipped
   * - DR-4
     - Credits withheld, the SOP burst of a 600-byte packet is refused and
       a later burst of it is admitted, reaching egress without SOP. A
       ``clk_core`` reset alone leaves the receive side mid-packet in the
       same way.
     - serious
     - A refusal makes the channel discard to the packet's EOP, with a
       terminator if egress had started the packet. A burst without SOP on
       an idle channel is dropped. A flush clears the context valid bits,
       so every channel waits for SOP.
     - ``+test=overflow`` across a multi-burst packet and ``+test=resets``
       with ``rst_core_n`` mid-packet, both with a per-channel SOP and EOP
       pairing check
   * - DR-5
     - Egress has caught up at entry 42 when ``rst_rx_n`` clears the held
       commit pointer and its toggle. The core side sees the toggle move,
       captures 0 or a torn value and sends stale entries. A ``clk_core``
       reset makes the Gray read pointer jump and can glitch the
       high-water flag.
     - serious
     - Each FIFO side's reset is synchronized into the other, and both
       sides stay in flush until each has seen the other's reset.
     - ``+test=resets`` with each reset in each cycle of a commit handshake,
       asserting no ``eg_valid`` beat beyond the last real commit
   * - DR-6
     - Clock muxes in the middle of a 180 x 120 um core give about 415 ps
       of insertion in RVT (pin to mux 115 ps, mux 55 ps, to the far
       corner 150 ps, gate and leaf 100 ps) against 350 ps.
     - serious
     - Clock pins together on the south edge near the middle with the muxes
       beside them, LVT or SLVT clock buffers on M5 and above, and
       ``scan_clk`` balancing delay ahead of each mux.
     - clock-tree trial after global placement, insertion and skew at SS
       and FF in func and shift
   * - DR-7
     - Back-to-back 9-word bursts at 100% valid put the last segments of a
       burst in two entries, and with one write per cycle four bursts in
       five commit at E7. Only one spare edge remains, not two.
     - moderate
     - Commit planned at E7. Any added stage is charged against the one
       spare edge to E8.
     - ``+test=workload`` with 9-word bursts,
       ``FIGURE commit_latency_max_cycles`` and a per-burst assertion of 8
       cycles or less
   * - DR-8
     - 100%-valid windows of 9- or 32-word bursts need 1.03 to 1.06 entries
       per ns against the 1.0 that egress drains, so a small FIFO drops
       after a few hundred cycles.
     - moderate
     - No change to the design. The specification derives the longest
       window that each depth absorbs, and the workload sizes its windows
       from it.
     - ``+test=workload`` windows at each depth with 7-, 9- and 32-word
       bursts, reporting the first refusal
   * - DR-9
     - A 128-cycle initialisation sweep after ``rst_rx_n`` loses about 128
       groups while the port is out of reset, lets an APB statistics read
       see uninitialised rows, and is not covered by the reset length.
     - moderate
     - Per-channel valid bits in flops replace the sweep. A channel whose
       bit is clear reads as zeros.
     - ``+test=resets`` at the minimum length, with a group and a
       statistics read in the first cycle after release
   * - DR-10
     - An ICGx1 reaches the 60 ps clock-pin slew limit at about ten flops,
       so 6,000 gated flops would need about 600 gates or a buffer under
       each, adding about 50 ps of insertion.
     - moderate
     - Each gate cell is sized for its fanout, and gates sit next to their
       flops.
     - clock-tree trial, slew at every clock pin at the typical corner and
       the number of gates
   * - DR-11
     - A 3 x 3 block of FIFO macros (84 um) under the 33.6 um north row
       leaves 2.4 um between them, which pushes the north row over the
       datapath half at 54 to 67% local density.
     - moderate
     - FIFO macros in two rows of five and four on the south edge of the
       east half, the context and statistics row on the north edge above,
       the datapath alone in the west half, and the M7 channels over the
       east half.
     - global placement congestion, density and the router's congestion
       map over the shifter region, and a placement check of the rows
       between the macro groups
   * - DR-12
     - An APB access to a ``clk_rx`` register is in flight when ``rst_rx_n``
       falls. The master is answered with ``apb_pslverr``, but the request
       toggle still differs from the reset acknowledge toggle, so the
       access would be carried out after the reset.
     - moderate
     - The APB side ends the access with ``apb_pslverr`` and returns its
       request toggle to the reset value, and the reset is long enough
       (40 ns) for that value to reach ``clk_rx`` before it leaves reset.
     - ``+test=resets`` with ``rst_rx_n`` in each cycle of a read and a
       write, and ``+test=apb`` with an access in the first cycle after
       release
   * - R2-1
     - A corrupted type bit makes a burst control word read as an idle
       with a bad CRC. Only the burst that it closes was marked, so the 32
       words of the next burst were lost with no error on the open packet
       of another channel.
     - serious
     - Every control word with a bad CRC, of either type, is taken as a
       possible burst control word. All open packets are poisoned and the
       data up to the next control word is discarded (interface rules 7 to
       9).
     - ``+test=crc_errors`` with bit 62 of a burst control word flipped;
       Murphi ``channel_messages.m``
   * - R2-2
     - Segments allocated for a burst that is dropped later (bad CRC on its
       opening word) were never returned, so free space shrank until every
       burst was refused.
     - serious
     - The allocated slots are written with the valid bit clear and
       committed past, so the allocation, write and read pointers stay
       consistent.
     - ``+test=crc_errors`` repeating a bad opener with data and checking
       that ``FIFO_LEVEL`` returns to 0; Murphi ``channel_messages.m``
   * - R2-3
     - SOP arrives on a channel whose packet is still open. No rule covered
       it, so a lost EOP merged two packets and the clean second packet
       took the first one's error.
     - serious
     - Rule 1: the old packet is ended with a terminator if egress started
       it, discard and poison are cleared, and the new packet starts.
     - ``+test=protocol``; Murphi ``channel_messages.m``
   * - R2-4
     - The poison set on all 256 channels by one bad word marked later
       clean packets as errored.
     - moderate
     - A good SOP opening clears the channel's poison mark (rule 2), so only
       packets open at the bad word are marked.
     - ``+test=crc_errors``; Murphi ``channel_messages.m``
   * - R3-1
     - A commit that arrives while the previous commit pointer is still
       crossing waited up to 6 ``clk_rx`` cycles for the toggle handshake's
       acknowledge, so a committed segment reached egress up to 12 ns after
       its commit, against 5 ns when the handshake was idle.
     - moderate
     - The commit pointer crosses through an eight-word FIFO of pointer
       values with Gray write and read pointers, and the read side takes the
       newest word. Back-to-back commits now reach egress within 5.7 ns.
     - read-side unit bench; ``+test=workload`` (commit latency 6 cycles)
   * - R4-1
     - Synthesis folded the test-mode reset bypass into the logic behind it
       as an OA222 with the select's consensus term, which left
       ``rst_rx_n`` on a live input in functional mode and carried the raw
       reset to 555 clock-gate enables.
     - moderate
     - The bypass is a kit inverter and AOI22 placed in ``reset_sync``, and
       its second stage is a plain flop, so the domain's reset changes only
       at a clock edge.
     - sign-off, crossings (reset rule); ``+test=resets``
   * - R4-2
     - A train of groups that each write a rule-1 terminator and four
       segments outruns the FIFO's write port (four segments a cycle). The
       RTL refuses such a burst behind a write backlog of more than 16
       slots, which rule 6 of the interface specification did not list, so
       the bench expected the seventh burst of an eight-group train.
     - moderate
     - Rule 6 now lists the write-backlog refusal and the backlog of 8 at
       which an owed terminator is written. The RTL is unchanged.
     - ``+test=protocol`` (terminator trains)
   * - R4-3
     - Rule 6 gave the backlog limits but not how the backlog is counted, so
       the bench accepted either ruling between 14 and 18 waiting slots, and
       the commit latency section gave only a bound of 8 cycles, which a
       burst committed three cycles late still met.
     - minor
     - Rule 6 now counts the backlog by ``clk_rx`` cycle (which cycle sets
       each slot aside, slots not valid included, and a write step of one
       entry a cycle) and states when an owed terminator is drained. The
       commit latency section gives the commit edge of each burst. The RTL
       is unchanged.
     - ``+test=protocol`` (terminator trains, trains with gaps); every run
       checks each commit edge
   * - R4-4
     - The die of the signed-off layout was 190.08 x 129.60 um, 1.467:1,
       and its core 1.483:1, because the floorplan solved the core from the
       netlist and rounded each side to 2.16 um. A new synthesis or an ECO
       could also move the outline.
     - moderate
     - The outline is fixed in the layout settings at 192.375 x 128.25 um
       (1.5:1, 47.94% at the floorplan) and derived in the specification,
       section "Outline". The macros snap to the 2.16 um grid instead, and
       the floorplan stage fails outside 47.5 to 48.5%.
     - ``make check-floorplan`` (die and core aspect, fixed outline); the
       sign-off fault ``old_outline``
   * - R4-5
     - Two own checks passed planted faults. The clock report dropped a sink
       that no clock reached from its table, and the M7 check asked only for
       a third of the M7 tracks free over the whole die, which the block met
       with wires inside the reserved band.
     - moderate
     - The clock report fails every sink that no clock reaches, and the M7
       check asks for full-height channels holding a third of the tracks
       with no block metal in them.
     - sign-off faults ``clock_buffer_removed``, ``m7_wires_in_band`` and
       ``m7_band_narrow``
   * - R5-1
     - First proposal (every burst tested at 16 slots): a packet of two
       7-word bursts on one channel at the full group rate sets aside a
       not-valid terminator slot for each new packet (the same-channel
       clause of rule 6), so the eleventh group meets 17 waiting slots and
       a burst of legal traffic is dropped.
     - major
     - Proposal withdrawn. The test stays on bursts that need a
       terminator ahead, which legal traffic never does.
     - ``+test=workload`` and the other full-rate runs (no backlog
       refusal)
   * - R5-2
     - First proposal: a burst admitted at 16 can still set aside its
       terminator and three segments in its own group, and the write step
       lags two cycles and stops at an entry boundary, so the window
       measure reached 18 against 16 (four groups of ``bs@1`` every two
       words, in the reviewer's model where every burst control word
       opens).
     - major
     - The limit is 12, which leaves the entry being written for what
       the group adds after the test. The bound rests on a proof on the
       RTL rather than on a count by hand: k-induction on ``rx_pipeline``
       proves the window, target and commit-by-E8 checks.
     - the window proof on ``rx_pipeline`` (proved);
       ``+test=protocol_random`` and the bench model's window check
   * - R5-3
     - First proposal: after a cut burst closed with EOP, a SOP burst on
       an idle channel is refused at 17 although only the untested rule-11
       terminator added to the window.
     - minor
     - Withdrawn with R5-1.
     - none
   * - R5-4
     - Second proposal (limit 12): a single mid-packet SOP in otherwise
       legal full-rate traffic on four channels meets 16 waiting slots and
       is refused, and the good packet that it starts is dropped. The
       reviewer's streams refused 45 of 107 such single errors, against
       none at 16.
     - moderate
     - Accepted as a cost of the simpler rule: only a link with a protocol
       error loses a packet, and it is counted in ``OVERFLOW_DROPS``. A
       test of the FIFO's own lag would refuse fewer, but is harder to state
       and to check.
     - ``+test=protocol_random`` counts refusals; not a pass criterion
   * - R5-5
     - Second proposal, one opening burst control word a group: ``bs@20``
       and ``i`` groups, then ``b@30 . . . bs@20 . . .`` and
       ``b8@20 . . . . . . .``. The ignored ``bs@20`` starts a packet
       after a lost EOP, the next burst continues the old packet, and
       egress shows one clean packet. Release 1.0 behaves so.
     - major
     - A group with a later burst control word counts 1 in
       ``PROTOCOL_ERRORS`` and gives every channel the poison mark, so the
       merged packet ends errored. An RTL change of release 1.1.
     - ``+test=second_opener``
   * - R5-6
     - Second proposal: "first burst control word" did not say whether a
       bad CRC counts, what a later word with a bad CRC does, whether it
       takes a slot, or what two words across a group boundary do.
     - minor
     - Section "Bursts" states each: first by type bit as received, rules
       7 to 10 also apply, no slot, and two words in different groups
       open a burst each.
     - ``+test=second_opener``
   * - R5-7
     - Second proposal: the argument for 12 (four slots a cycle once
       behind, one terminator and three segments after the test) does not
       add up, because a partial entry write takes fewer slots.
     - minor
     - The specification gives the reason for the limit, and the bound is
       proved on the RTL with a count in half slots.
     - the window proof on ``rx_pipeline`` (proved)
   * - R5-8
     - Rule 6 and the reset table did not say that ``rst_core_n`` empties
       the write backlog, clears owed terminators and ends an open burst.
     - minor
     - The reset table says so. The reference model kept a burst open
       across a flush, which the RTL does not. Both models now end it
       (the bench's model had counted none of its later words).
     - ``+test=resets``, and cases 18 and 19 of ``+test=protocol`` (a
       burst open across the flush)
   * - R5-9
     - First proposal's alternative: keep 16 and owe the terminators of
       rules 11 and 12 while more than 12 slots wait. The second reviewer
       found that it fills the window measure to 12 with no margin.
     - remark
     - Not taken. Owing a close terminator would also need a new owed
       path at the close in the RTL.
     - none
   * - R6-1
     - Derivative: the interface gave only ``ilkn_rx``'s values, an ``ID``
       of 0x494C_5258, ``HW_THRESHOLD`` 48 after reset with a range of 0
       to 64, and a FIFO of 64 entries. A driver that writes 48 leaves
       ``fc_high_water`` low for good at depth 32, and a bench written from
       the interface fails the reset values.
     - serious
     - The interface has a section on the 32-entry block with each value
       that differs, keyed by ``ID``. Bits above 6 of a write are
       dropped, so a write of 128 gives 0 and holds the flag at 1.
     - the derivative's ``+test=apb`` and ``+test=resets`` at depth 32
   * - R6-2
     - Derivative: the outline rests on 6,657.8 um2 of cells, barely less
       than at depth 64, where the specification's sizing table implied
       about 280 um2 fewer. With 6,450 um2 the chosen core would be 46.9%
       full and the floorplan stage would stop.
     - serious
     - No change of outline. The table counted the register files at
       their Liberty area (82.4 um2 for a 32x46 against 102.1 um2 drawn),
       which hid the cells' true area. The outline comes from the
       derivative's own netlist at the floorplan, where the cells are
       6,657.8 um2, and the sizing table now gives both areas.
     - the floorplan stage (47.82%) and ``make check-floorplan``
   * - R6-3
     - Derivative: the standing occupancy counts each slot three cycles
       from allocation to commit, but a burst commits at its close, so an
       open burst stays allocated. A cycle model gives T = 201 ns for
       9-word and 377 ns for 32-word bursts, against 232 and 479 ns. A
       window of 32-word bursts at 80% of 479 ns meets refusals.
     - moderate
     - The specification gives T with the open burst counted and quotes
       about 200 ns of absorption. The workload sizes its windows from the
       corrected figure and reports the peak occupancy.
     - the derivative's ``+test=workload`` (groups accepted in every
       window)
   * - R6-4
     - Derivative: the plan said a far end that acts within 232 ns is
       served. The flag at 20 leaves 7.5 entries before the first refusal,
       112 to 120 ns, and rises 88 to 153 ns into every 186 ns window.
     - moderate
     - The specification and the integration notes ask the far end to act
       within about 110 ns of ``fc_high_water``, and say the flag is
       expected in 100%-valid windows longer than about 90 ns.
     - the derivative's high-water case at depth 32
   * - R6-5
     - Derivative: admission needs ``free`` of 18 plus the owed
       terminators, and ``free`` is at most 128 segments. With 111 or more
       channels owing a terminator no burst is admitted, even with the FIFO
       empty, until groups that open nothing drain them. A 100%-valid
       stream of 7-word bursts has no such group. At depth 64 the limit is
       238 owing channels.
     - serious
     - Release 1.3 takes the owed count out of rule 6 and drains owed
       terminators in any group that opens no burst or one whose refusal
       owes nothing, so owed terminators no longer shut admission at any
       depth (record "Release 1.3"). Releases 1.1 and 1.2 kept the limit.
     - bench runs ``owed_line_rate`` and ``owed_idle_groups`` at both
       depths, and ``owed_limit`` at depth 32, which now checks that bursts
       are admitted with 99 and more channels owing
   * - R6-6
     - Derivative: no IR-drop estimate. The macros draw 45 mA a rail, and
       under the FIFO rows the current density doubles, mostly beneath the
       reserved M7 band, which carries no strap.
     - moderate
     - Confirmed by the first layout's sign-off (3.99% on VDD). The
       derivative has twice the M6 of ``ilkn_rx``: straps of 0.544 um at
       half the pitch, since straps twice as wide broke the deck's M6
       width rule on the second layout.
     - sign-off ``ir`` on the derivative (first layout failed, second
       passed and failed ``drc``, third in record "Release 1.2")
   * - R6-7
     - The Gray pointers into ``clk_core`` are held to 1.0 ns, one
       destination period, while the rule for a Gray pointer asks that its
       bits arrive within one source period, 0.941 ns.
     - none
     - No change. The constraints already bound both Gray pointers of
       the pointer FIFO and the FIFO's read pointer by 941.2 ps, one
       ``clk_rx`` period, the shorter of the two, with that reason
       written beside them. The specification, which the reviewer had,
       gives only the one-period rule.
     - sign-off ``slack`` and ``constrained`` on the derivative
   * - R6-8
     - The plan did not say what the commit pointer FIFO's writer does
       with all eight words in use.
     - minor
     - It waits, and its next write carries the newest pointer, as the
       RTL has done since release 1.0. The specification says so.
     - ``+test=workload`` (commit latency)
   * - R6-9
     - The allocation check's margin is zero segments at every depth: a
       burst admitted at ``free`` = 18 that takes a rule-1 terminator, 16
       segments and a close terminator reaches the read pointer plus the
       depth exactly. The plan left its status to a record.
     - minor
     - The specification states the margin and the proof's status at
       depth 32.
     - the window proof at depth 32
   * - R6-10
     - Software that drives several ports tells the blocks apart only by
       ``ID``, which the interface did not list for the derivative.
     - moderate
     - Both ``ID`` values stand in the interface with the figures that
       differ, so no new register is needed.
     - the derivative's ``+test=apb``
   * - R6-11
     - The plan gave no pin pitch on the shorter edges, and the pins and
       M7 band sit elsewhere than on ``ilkn_rx``, so the derivative cannot
       take ``ilkn_rx``'s place without new top-level routing.
     - minor
     - The integration notes give each edge's pitch and first pin, and
       say the top routes the derivative on its own.
     - ``make handoff`` pin order files
   * - R6-12
     - "A quarter of the FIFO area less" was wrong.
     - minor
     - The FIFO macros shrink by 37% and all macros by 18%.
     - none
   * - R6-13
     - At ``HW_THRESHOLD`` 32 drained owed terminators can also fill the
       FIFO and raise the flag, and a partly allocated entry counts whole,
       which the plan did not say.
     - minor
     - The interface says that occupancy counts a partly allocated entry
       as a whole one, and the specification names both ways to 32.
     - the derivative's threshold case at the top of the range
   * - R7-1
     - The reference model and rule 6's text gave two drains: in a group
       that opened a burst the model waited a cycle and then refused that
       burst whatever the backlog, while the text refused it only while the
       backlog held the drain. A bench written from the text disagreed on
       ``OVERFLOW_DROPS``.
     - serious
     - The drain now takes a group only if it opens no burst, a free burst
       (one whose refusal owes nothing) or any burst of another channel once
       the drain is overdue, and that burst is refused. Rule 6 says so cycle
       by cycle, and the model, the RTL and the bench's scoreboard follow it.
     - bench runs ``protocol``, ``overflow`` and ``owed_*`` at both depths
   * - R7-2
     - A burst refused for the drain owed a terminator whenever its packet
       had started, and draining that one refused another. With 256
       channels at full rate and 40-burst packets, one refusal for room cost
       about 128 refusals and 2,700 discarded bursts in the model, with the
       FIFO having room.
     - serious
     - No burst is refused for the drain until it has waited 128 cycles
       with a slot free; from then on every burst opened on another channel
       is refused until the drain writes (interface specification, rule 6).
     - the reference model's runs of the review's link under release 1.3's
       rule (record "Release 1.3"); not run under the present rule; no
       bench run
   * - R7-3
     - The specification's section on depth-dependent figures still gave
       admission as 18 plus the owed terminators and the allocation proof's
       owed margin.
     - moderate
     - Both sentences give the rule and the proof as they are.
     - none
   * - R7-4
     - "Beyond the 18 kept" for an open burst did not say whether the
       drain counts the 18 in full or what the burst has not used.
     - minor
     - Rule 6 says the 18 count in full, as the RTL has it.
     - the bench's scoreboard follows the rule
   * - R7-5
     - A burst of the drain's own channel could be refused for that
       channel's terminator, though admitting it writes the terminator.
     - minor
     - A burst of the drain's channel is never refused for it.
     - bench runs ``owed_*``
   * - R7-6
     - Release 1.3 refused a free burst for the drain as soon as a
       terminator was owed and a slot was free, even while the write
       backlog held the drain, and did not wait for a group that opens no
       burst. On a link that leaves the write port room, new packets were
       then dropped with room in the FIFO. In rule 6's example the SOP
       burst on channel 170 was refused with 211 of 256 slots free (83 of
       128 at depth 32).
     - serious
     - The drain writes only in a group that opens no packet burst, and a
       burst is refused for it only once it has waited 128 cycles with a
       slot free, whether the backlog holds it or not (release 1.4).
     - bench runs ``drain_example``, ``drain_stall_gaps`` and
       ``drain_typical`` at both depths
