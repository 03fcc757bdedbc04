Specification
=============

``ilkn_rx`` is the receive protocol layer of one 16-lane Interlaken port in
ASAP7. In each ``clk_rx`` cycle (1.0625 GHz, 941 ps) the PCS hands it a group
of eight 64-bit protocol words. The block checks the CRC24 of each control
word, packs each burst onto 128-bit segments and holds the segments in a
commit FIFO until the CRC verdict of the burst is known. The packet buffer
reads the FIFO on ``clk_core`` (1.0 GHz) under credits. Per-channel packet
state and statistics for 256 channels live in SRAM macros, and the
statistics are read over APB on ``pclk`` (250 MHz). The line card has four
ports, each with its own instance.

Everything that is seen at the ports and registers is in the interface
specification (``doc/interface.rst``), which is binding. This document
describes how the block meets it: the pipeline, the memories, the clocks,
resets and floorplan, and the sizes and margins behind them. It follows the
project requirements (Goral-ILKN: Block Implementation Specification) and
the architecture plan (Goral-ILKN receive block: architecture plan), with the
fixes of the design review (``doc/design_review.rst``) and the results of
the protocol model check (section `Model checking`_).

Function and data flow
----------------------

Data flows west to east. Words enter at the west pins, pass the decoder,
the CRC engine and the segment packer, are written into the FIFO macros in
the east half and leave at the east pins. The control side (channel context,
statistics, APB) sits along the north edge.

.. list-table::
   :header-rows: 1

   * - Unit (module)
     - Clock
     - Job
   * - ``rx_ingress``
     - ``clk_rx``
     - registers ``rx_*`` at the west pins (521 flops)
   * - ``word_decoder``
     - ``clk_rx``
     - classifies each word, decodes burst and idle control words (type,
       SOP, EOP format, channel, CRC field)
   * - ``crc24_engine``
     - ``clk_rx``
     - per-word CRC terms, a remainder for each control word position, the
       running CRC of the open burst, verdicts
   * - ``segment_packer``
     - ``clk_rx``
     - word shifter onto four 128-bit segments, spill register for a fifth,
       partial-entry register, segment sideband
   * - ``commit_fifo_wr``, ``commit_fifo_mem``, ``commit_fifo_rd``
     - ``clk_rx`` / ``clk_core``
     - 576-bit entries, allocation and commit pointers, admission, owed
       terminators, high-water flag, pointer crossings
   * - ``channel_context``
     - ``clk_rx``
     - 256 x 64-bit packet state, read at burst open and written at burst
       close with bypass, per-channel valid and poison bits in flops
   * - ``stats_engine``
     - ``clk_rx``
     - per-channel packet, byte and CRC-error counters (64 bits each),
       read-modify-write with bypass, one-entry close queue, APB read slot
   * - ``egress``
     - ``clk_core``
     - entry reads, segment masking, credits, ``eg_*`` registers,
       open-packet map
   * - ``apb_regs``, ``apb_rx_regs``
     - ``pclk`` / ``clk_rx``
     - register file and the request/acknowledge crossing to ``clk_rx``
   * - ``flush_ctrl``
     - both FIFO clocks
     - holds both FIFO sides in flush until each has seen the other's reset

SRAMs, clock gates, synchronizers, clock muxes and reset synchronizers sit
behind the wrappers ``sram_1r1w``, ``clock_gate``, ``sync_cell``,
``clock_mux`` and ``reset_sync``.

The link runs at 16 x 25.78125 Gb/s, which gives about 394 Gb/s of payload
with about 72% of cycles valid. BurstMax is 256 bytes (32 words, 16
segments) and BurstShort 64 bytes, so burst control words are at least eight
words apart and a group opens at most one burst. A group can still close two
bursts: a burst control word closes one burst and opens a short one that an
idle control word with EOP closes in the same group. For example, a burst
control word that ends the packet of channel 3 and opens channel 9, five data
words of channel 9, an idle control word with EOP and one more idle word
close both bursts in one group. Over any window,
closes exceed opens by at most one, so the context and statistics tables can
take two closes in one cycle with a single one-entry queue.

Pipeline
--------

A closing control word is at the pins in cycle 0. The stages are named by
the ``clk_rx`` edge that registers their result.

.. list-table::
   :header-rows: 1

   * - Edge
     - Work registered at this edge
   * - E1
     - ingress register
   * - E2
     - decode, per-word CRC terms, context read address (the opener's
       channel)
   * - E3
     - CRC remainder fold and running CRC, first shift stage, context read
       data back
   * - E4
     - CRC verdicts, packet rules of the opening word (state and started
       bits), slot allocation for the group, segment assembly with the
       closing word's EOP, empty count and error
   * - E5
     - FIFO write staging at the macro pins, slots of dropped bursts marked
       not valid, context close data, poison register
   * - E6
     - FIFO macro write
   * - E7
     - commit pointer update
   * - E8
     - spare edge (the requirement is commit by E8)

A burst's last segments can fall in two entries, and the macros take one
write per cycle, so the commit pointer update is planned for E7. That leaves
one edge to E8 for timing fixes, and any stage added later is charged against
it. Commit means that the ``clk_rx`` commit pointer covers the burst's last
segment, and the testbench asserts it for each burst.

Commit latency budget
~~~~~~~~~~~~~~~~~~~~~

The line card's cut-through budget allows 8 ``clk_rx`` cycles (7.53 ns) from
the closing control word at the pins to commit. The plan uses 7 (6.59 ns).
After commit, the interface specification allows 7 ``clk_core`` cycles to
the segment at ``eg_*`` while egress holds a credit and the reader has caught
up.
We spend them as follows.

.. list-table::
   :header-rows: 1

   * - Step
     - ``clk_core`` cycles
   * - pointer FIFO write pointer through its synchronizer (two flops) and
       the sampling phase
     - 3
   * - capture of the newest pointer word, compare with the read pointer
     - 1
   * - macro read (data registered inside the macro)
     - 1
   * - segment masking and ``eg_*`` output register
     - 1
   * - spare
     - 1

The whole path from pins to ``eg_*`` is therefore at most 7.53 ns plus
7 ns. The workload run reports the part before commit as
``FIGURE commit_latency_max_cycles``.

CRC24
-----

The CRC is the Interlaken CRC24 (polynomial 0x328B63, initial value all
ones, MSB first over bits 63:0, result inverted), and each control word's
CRC covers every word since the previous control word and the control word
itself with its CRC field taken as zero. The interface specification,
section "Control words", gives the exact definition.

Any of the eight word positions can hold a control word, so the engine
computes up to eight remainders per cycle. The CRC is linear, so at E2 each
word is turned into its own 24-bit term. At E3 the terms are folded into the
remainder at each control word position, and the verdicts are registered at
E4, three cycles after the group enters the engine.

The only loop in the design is the carried CRC of a burst that is still
open at the end of a group. With no control word in the group, the carried
value is advanced by eight words (a fixed 24 x 24 matrix over GF(2), five
XOR levels) and folded with the group's partial sum. With a control word,
the carried value restarts from the terms after the last control word. The
loop is one 24-bit register, the matrix, the fold and a 2:1 select, which
fits one cycle with room to spare. Everything else in the engine is
feed-forward and pipelined. Groups with ``rx_valid`` at 0 leave the carried
value unchanged.

Segments and the commit FIFO
----------------------------

Each admitted burst is cut into segments of two data words, and each burst
starts a new segment. A FIFO entry holds four segment slots.

.. list-table::
   :header-rows: 1

   * - Bits of an entry
     - Content
   * - ``144*s+127 : 144*s``
     - data of slot ``s`` (first word in the low 64 bits)
   * - ``144*s+128``
     - valid
   * - ``144*s+136 : 144*s+129``
     - channel
   * - ``144*s+137``, ``+138``, ``+139``
     - SOP, EOP, error
   * - ``144*s+143 : 144*s+140``
     - empty bytes

Bit ``i`` of an entry is in macro ``i/64``, so at depth 64 the FIFO is nine
``fakeregfile_64x64`` macros written on ``clk_rx`` and read on
``clk_core``.

Packing
~~~~~~~

Segments are packed continuously, so one entry can hold the tail of one
burst and the head of the next. Without that, bursts of 9 data words (5
segments) would need two entries each, 1.6 entries per cycle at 100% valid,
which the 1 GHz egress cannot drain. The word shifter places the group's
words onto the four slot lanes from the current slot offset, and a spill
register keeps the occasional fifth segment for the next cycle.

An entry that is only partly filled is written again as segments are added.
The write mask enables only the new slots, so bits that are already
committed are not written again while the reader may be reading them. When the
reader has caught up with the writer it sends the committed slots of an
entry with ``eg_seg_valid`` marking them, and reads the entry again for the
rest. This happens only when the reader has caught up, so it costs no
bandwidth under load.

Allocation and admission
~~~~~~~~~~~~~~~~~~~~~~~~

All slots are given out in link order at one point, the allocation step of
E4, where the packet rules of the group's opening word are known from the
context read. Data segments, terminators and the slots of bursts that may
still be dropped all take their slot there, and the allocation pointer (in
segments) takes the group's slots at E4. Slots still in the pipeline are
counted from then on, so the free space does not rely on the macro write
pointer.

The plan counted segments at decode (E2), before the context read. The
message model showed that a terminator owed under rule 1 is then found only
after the new packet's first segments already have their slots, and egress
sees SOP on an open packet (finding M-1 in `Model checking`_). Moving the
allocation step after the context read fixes the order and costs no cycle,
because segments are written at E6 in any case.

A burst is admitted at its opening control word if

  free = 4 x FIFO_DEPTH - (allocation - 4 x read) - reserve >= 18

where ``reserve`` is what the open admitted burst has not used of its own
reservation, and ``allocation`` includes every slot set aside ahead of the
opening word. The 18
segments are a BurstMax burst (16), the terminator that rule 1 writes ahead
of the burst, and the terminator that the burst needs if it is cut or empty
and closed with EOP (rules 11 and 12). The admitted burst keeps its
reservation until it closes. Owed terminators take no part in the
condition. The drain writes them instead, in groups that open no packet
burst, and no burst is refused for it until it has waited 128 cycles with a
slot free. The drain counts the 18 slots of an open burst in full (rule 6).
A burst longer than BurstMax is cut at 16 segments and the rest of its
words are dropped and counted. At depth 64, ``free`` starts at 256
segments.

Terminators can outrun the FIFO's write port. The packer holds a window of
three entries and writes one entry a cycle, at most four segments, but a
group can set aside a terminator and four data segments. A run of such
groups, which only a stream of rule-1 protocol errors makes, therefore
builds a write backlog of about one segment a group, which the window
cannot hold for long. A burst that needs a terminator ahead of
it (rule 1 or an owed terminator) is therefore also refused while more than
12 slots ahead of it are still waiting to be written, and its terminator is
owed. An owed terminator is written only while at most 8 slots are
waiting. Bursts without a terminator add at most four
segments a group, which the FIFO writes as fast, so only terminators and
not-valid slots build a backlog. The limit of 12 leaves the entry being
written for what a tested group adds after the test (its terminator and up
to three segments) and for the terminators of rules 11 and 12 at a close,
which are not tested. Release 1.0 set the limit at 16, which let a link
with protocol errors overflow the window (record "Packer window
overflow"). That 12 is enough for every input is proved by induction on
``rx_pipeline``, counting the window in half slots (record "Window and
commit bounds", section "Release 1.1"). In the ``+test=protocol`` run, trains of such
groups on channels 160 and up have bursts refused in this way.

Only the CRC verdicts of the allocating group itself are unknown at E4. A
burst opened by a word whose CRC then fails has slots for the data words of
its own group, and possibly a rule-1 terminator slot. Those slots are written
with the sideband valid bit clear at E5 and committed past, so the
allocation, write and read pointers stay consistent (design review R2-2).
Bursts dropped by rules 3 and 4, and bursts refused for room under rule 6
(a refusal for an overdue drain included), take no slot at all. A burst
refused for the write backlog takes slots only under the same-channel clause
of rule 6.

Commit and crossing
~~~~~~~~~~~~~~~~~~~

The commit pointer counts segments (entry and slot). It moves at E7 to the
end of the last closed burst, covering any void slots on the way. It jumps
by a whole burst at a time, so it cannot cross as a Gray code itself. It
crosses to ``clk_core`` through an eight-word FIFO of pointer values:
``clk_rx`` writes the newest commit pointer into the next word whenever it
has moved, and the FIFO's 4-bit Gray write and read pointers cross through
two-flop synchronizers. ``clk_core`` takes the newest word that has arrived
as its commit pointer. The plan had a toggle handshake here, but a commit
that found the previous one still crossing waited up to 6 ``clk_rx`` cycles
for the acknowledge (design review row R3-1). The read pointer advances by
at most one entry per ``clk_core`` cycle and crosses to ``clk_rx`` as a Gray
code, which gives the free space and the high-water flag. Every crossing is
held to one destination period or less by ``set_max_delay`` in the
constraints, with the reason written there. A Gray pointer is only safe if
all its bits arrive within one source period of each other, and a pointer
word must be settled before the write pointer that covers it is sampled.

Owed terminators
~~~~~~~~~~~~~~~~

A terminator that a refused burst needs (rule 6) usually finds no room,
because the burst was refused for want of room. The channel's owed bit is
set instead (256 flops). A pick register walks the owing channels, one a
cycle, from the last pick upwards and round. It is searched a cycle ahead,
as a tree of pairs, because a search over 256 channels does not fit in the
context step, and its owed bit is checked again when it is used. The pick
stays on a channel that waits, and moves on past a channel whose packet
burst is in the group or whose admitted burst is still waiting for its CRC
verdict, since that burst may take the terminator itself. A burst of the
channel that rules 3 and 4 drop does not move the pick, so a channel that
goes on sending its discarded packet has its terminator written in those
groups.

The drained terminator is written after the carried burst's slots, so it
needs one free slot beyond the 18 kept in full for an admitted burst that
stays open across the cycle (interface specification, section "Packets and
channels", rule 6). Those 18 are kept for a burst that took slots at its
opening, admitted for either verdict of the burst before it, in every cycle
after its opening word up to the cycle of its closing word. A terminator is
not written into the reservation of an open burst (design review DR-2), and
it never shares a group with an admitted opened burst, which the window
proof relies on.

A refused burst loses its packet, and if that packet had started, its
refusal owes a terminator in turn, so on a link of long packets one refusal
for room could spread to many. The drain therefore writes only in a group
that opens no packet burst (one that starts or continues a packet, for
either verdict of the burst before), and refuses no burst until it is
overdue. A link below full rate leaves such groups with few slots waiting,
and a burst that rules 3 and 4 drop does not count, so there the terminators
cost no burst. At full rate more than 8 slots wait also in the groups that
carry only a long burst's data. A link at full rate can open a packet burst
in every group, and with odd-length bursts it sets aside four slots a cycle,
as many as the FIFO writes. Some burst must then give way for each
terminator. A counter of the cycles that the drain has waited with a slot
free bounds the wait. After 128 of them the drain is overdue, and every
burst of another channel is refused until the drain writes, also while the
backlog holds it. A shorter limit lets one refusal for room spread further,
since a refusal after the limit can owe a new terminator, and a longer one
stretches the bound (record "Release 1.3", section "Owed-terminator drain").

The bound of ``136 x R`` cycles for ``R`` owing channels in rule 6 is argued
from the pick's walk, the wait limit and the backlog's drain rate, not
proved. The bench runs ``owed_line_rate``, ``owed_idle_groups``,
``owed_drain_order`` and ``drain_stall_gaps`` measure it against stricter
limits of their own.

Packet rules
------------

The rules for bursts and packets are those of the interface specification,
section "Packets and channels". This section gives only what the
implementation adds to them.

The context of a channel is a 64-bit word of the context macro, of which
four bits are used: the packet state (idle, open or discarding, bits 1:0),
``started`` (bit 2) and ``errored`` (bit 3). ``started`` means that segments of the
current packet have valid slots and no EOP or terminator has been written or
owed for it. It is set at a close that wrote data, and cleared by EOP, by a
terminator and by a terminator becoming owed. A second terminator for the
same packet is therefore impossible (finding M-4).

The SOP bit of a segment goes on the first segment written for a packet,
which is the first segment of a burst that opens on a channel with
``started`` clear. Usually that is the first segment of the SOP burst, but
an SOP burst with no data words leaves SOP to the next burst (finding M-3).

A control word with a bad CRC opens nothing. Its effects that were taken
before the verdict are undone: its rule-1 terminator slot is written void,
an owed terminator that it would have taken stays owed, and its context
changes are not written. Its EOP field is used as it stands. The burst that
it would have opened may have been the last of its packet, and then the EOP
in the following control word closes nothing. That channel stays open until
its next SOP, which ends the old packet with a terminator (rule 1). There is
no timeout.

The poison register (256 flops) is set whole by each control word with a
bad CRC and cleared for a channel by a good SOP opening. A good opening
without SOP on an open channel consumes the mark and makes the packet
errored. All three act in link order at E5.

Channel context pipeline
~~~~~~~~~~~~~~~~~~~~~~~~

The context macro (two ``fakeregfile_128x64``, ``channel[7]`` selects the
macro) is read at burst open and written at burst close. Only one burst is
open at a time, so nothing else writes a channel between its burst's open
and close, and the close data is formed from the burst's own register
without a second read. The read must see each close that is not yet in the
macro at the read edge, newest first, and must skip a close whose burst was
opened by a word that failed its CRC. The arrangement below is the one that
the pipeline model checks against the rules applied one word at a time. The
RTL may hold the closes in flight in another form (for example a short
history of recent bursts) as long as it covers the same closes.

* E2: the opener's channel is registered as the read address.
* E3 edge: the macro is read. A write at the same edge returns old data.
* E3 to E4: the state and ``started`` bits of the opener's channel are
  taken from the newest of these sources, and rules 1 to 6 run on them:

  1. a close earlier in the same group, including the opening word's own
     close;
  2. the closes of the previous group, dropped if their burst was opened in
     that group by a word whose CRC failed (the previous group's verdicts are
     registered by now);
  3. the close queue;
  4. the write done at this E3 edge, held in a one-entry last-write
     register;
  5. the read data, or zeros if the channel's valid bit is clear.

* E4 to E5: the group's verdicts are registered. The ``errored`` bit of the
  opener's context comes from a same-group close if there was one, else,
  when source 2 was used, from that close's finished data (now in the
  last-write register or the queue), else from the value read. Poison at the
  open is the poison register or any bad word earlier in the same group.
  Close data is formed here.
* E5 edge: the first close of the group is written. A second close of
  another channel waits in the one-entry queue and is written at E6, and two
  closes of one channel merge into one write. The queue cannot overflow,
  because a group with two closes leaves no burst open.

If timing needs a register between the close data and the macro pins, that
register becomes one more bypass source and the pipeline model must be run
again. A flush clears the context valid vector, the poison register, the
burst register, the last-write register, the queue and the stage valid bits,
and keeps them clear for the whole flush, so no write from before the flush
can land after it (finding P-7).

Statistics
~~~~~~~~~~

The statistics tables (six ``fakeregfile_128x64``, one pair per counter)
are updated at each close by read-modify-write with the same kind of
bypass, a one-entry close queue and a same-channel merge. Each table has 256
valid bits in flops, so a counter whose bit is clear reads as zero and the
first write sets it. The APB read of ``STAT_LOW`` takes a free read slot and
returns a value that is not torn. A reset of ``clk_rx`` clears both
valid vectors. A FIFO flush clears only the context vector, so every channel
then waits for SOP while the counters are kept.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Use
     - Macros at FIFO_DEPTH 64
     - Size (um)
     - Area (um2)
     - Organisation
     - Clocks (write / read)
   * - commit FIFO
     - 9 x ``fakeregfile_64x64``
     - 8.36 x 28.0
     - 2,106.7
     - 576 bits, bit ``i`` in macro ``i/64``
     - ``clk_rx`` / ``clk_core``
   * - channel context
     - 2 x ``fakeregfile_128x64``
     - 8.36 x 33.6
     - 561.8
     - ``channel[7]`` selects the macro
     - ``clk_rx`` / ``clk_rx``
   * - statistics
     - 6 x ``fakeregfile_128x64``
     - 8.36 x 33.6
     - 1,685.4
     - one pair per counter (packets, bytes, CRC errors)
     - ``clk_rx`` / ``clk_rx``
   * - total
     - 17
     -
     - 4,353.9
     -
     -

``FIFO_DEPTH`` is the sizing parameter. At 32 the FIFO is 13 x
``fakeregfile_32x46`` (6.08 x 16.8 um, 1,327.9 um2 in all) and at 128 it is
9 x ``fakeregfile_128x64`` (2,528.1 um2). Depth 128 is a sizing study only,
and no block is delivered at it. The pins of all the macros are on their
west edge in M4.

The macros do not reset, which is why each table has its valid bits in
flops and needs no initialisation sweep. The first group and the first APB
access after a reset are served at once (design review DR-9). The shipped
Verilog model of the macros has the wrong ports, so ``sram_1r1w`` carries a
model of our own. A read and a write of the same address at the same edge
return the old data. The macro inputs need 50 ps of setup and hold.

The macro Liberty is typical-only. Its arcs get a 10% derate each way in the
constraints in place of the 5% on-chip variation of the cells, and the
timing and power figures that rests on the macros is an estimate. In the
power and IR-drop analysis each macro counts at 1.5 mW.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Setup / hold uncertainty
     - Domain
   * - ``clk_rx``
     - 941.2 ps
     - 30 / 10 ps
     - ingress, decoder, CRC, packer, FIFO write, context, statistics,
       high-water flag
   * - ``clk_core``
     - 1000 ps
     - 30 / 10 ps
     - FIFO read, egress, credits
   * - ``pclk``
     - 4000 ps
     - 100 / 10 ps
     - APB
   * - ``scan_clk``
     - 10000 ps
     - 250 / 10 ps
     - all three trees in the test modes

The three functional clocks are asynchronous to each other. Each crossing
goes through a ``sync_cell``, a toggle handshake or a Gray pointer.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks defined
     - Constraints
   * - func
     - 0
     - 0
     - ``clk_rx``, ``clk_core``, ``pclk``
     - ``constraints/func.sdc``
   * - shift
     - 1
     - 1
     - ``scan_clk``
     - ``constraints/shift.sdc``
   * - capture
     - 1
     - timed input on ``scan_clk``
     - ``scan_clk``
     - ``constraints/capture.sdc``

In the test modes a ``clock_mux`` in front of each of the three trees
selects ``scan_clk``, so each crossing becomes a path within one clock and
is timed for hold. In capture ``scan_en`` is not held constant. The four
clock pins sit together on the south edge near the middle, just west of the
FIFO macros, with the three muxes beside them, so no tree spends insertion
delay reaching its root. Delay that balances ``scan_clk`` is added on its
branches ahead of each mux, which leaves functional insertion untouched, and
the trees are balanced against each other in the test modes because the
skew target covers all ``scan_clk`` sinks.

The clock trees must reach insertion of 350 ps or less and skew of 80 ps or
less on ``clk_rx``, ``clk_core`` and ``scan_clk``. With the roots beside the
pins, the farthest sink of a 180 x 120 um core is about 150 ps of wire and
buffers away, and a gate and a leaf add about 100 ps, so LVT or SLVT clock
buffers on M5 and above are needed (design review DR-6). The clock-pin slew
limit is 60 ps at the typical corner, and an ICGx1 reaches it at about ten
flops, so the gate cell is sized for its fanout and gates sit near their
flops. The macro clock pins may be clocked up to about 40 ps early where
that saves hold buffers, within the skew target.

Scan uses SDFH flops, swapped in after the floorplan and stitched after
global placement into 16 chains. A chain stays within one clock domain and
does not end on a synchronizer's first stage. The placement record
(``runs/placement.rst``) gives the chains that the first netlist got.

Resets
------

Each domain has its own active-low reset, which may fall at any time and
goes through a two-flop ``reset_sync`` in its domain. Its first flop clears
asynchronously when the port falls. The second is a plain flop, so the
domain's reset rises at the second clock edge after the port falls and falls
at the second edge after the port rises, as a release through two clearing
flops would. Every other flop uses that reset synchronously, because ASAP7
has no scan flop with an asynchronous reset. The clock gates take the reset
in their enable, so that the registers behind them clear, and the plain flop
keeps the raw port away from the latch inside each gate. The clock must run
while the port is low. In the test modes the domain's reset follows the
port. That bypass is a kit inverter and AOI22 placed in the RTL, because
synthesis once folded it into the logic behind it as an OA222 that kept the
port live in functional mode (the crossing check then traced ``rst_rx_n`` to
555 clock-gate enables). Each reset is also synchronized into the other
domains that must see it, and no port accepts a transfer while the logic
behind it is in reset.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Effect
   * - ``rst_rx_n``
     - Ingress groups are discarded. The FIFO is flushed on both sides and
       every channel becomes idle. Counters, both valid vectors,
       ``fc_high_water`` and ``HW_THRESHOLD`` return to their reset values.
       APB accesses to ``clk_rx`` registers end with ``apb_pslverr``. After
       the flush, egress ends each packet that it had started with a
       terminator.
   * - ``rst_core_n``
     - Egress sends nothing and returns to 16 credits, and its open-packet
       map clears (the packet buffer shares this reset). The FIFO is flushed
       on both sides and all channels wait for SOP. Counters are kept.
   * - ``rst_apb_n``
     - ``SCRATCH``, ``STAT_SELECT`` and ``STAT_HIGH`` clear and an access in
       progress is abandoned. A request that it had sent to ``clk_rx`` is
       still carried out there. Nothing else changes.

A reset of either FIFO side holds both sides (pointers, toggles and held
data) in flush until each side has seen the other's reset, so neither side
ever samples a pointer or toggle that the other side is resetting (design
review DR-5).

Minimum length
~~~~~~~~~~~~~~

Each reset must be low for at least 40 ns (interface specification, section
"Resets"). The slowest synchronizer and handshake that a reset must clear
are on ``pclk``. When ``rst_rx_n`` falls, the APB side must see it through a
``reset_sync`` (up to two ``clk_rx`` edges) and then through a two-flop
synchronizer (up to three ``pclk`` cycles with the sampling phase, 13 ns in
all), end the access in flight and return its request toggle to the reset
value (one cycle, 4 ns), and that toggle value must reach ``clk_rx``
(three ``clk_rx`` cycles, 2.8 ns) before ``clk_rx`` leaves reset. That is
about 20 ns, and 40 ns (ten ``pclk`` cycles) covers it twice. The FIFO flush
handshake between ``clk_rx`` and ``clk_core`` takes about three cycles each
way (6 ns), and ``rst_apb_n`` alone needs its own synchronizer (8 ns), so
both fit well inside the same 40 ns.

APB access across a clk_rx reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An access to a ``clk_rx`` register is a request toggle from ``pclk`` and an
acknowledge toggle back. If ``rst_rx_n`` falls while a request is out, the
APB side ends the access with ``apb_pslverr`` as soon as it sees the reset,
and returns its request toggle to the reset value. Because the reset is long
enough for that value to reach ``clk_rx`` before ``clk_rx`` leaves reset,
both toggles match when it does, so the old request is not carried out
after the reset. A write that ends this way may or may not have taken
effect, since ``clk_rx`` may have performed it just before the reset. The
``+test=resets`` run asserts ``rst_rx_n`` in each cycle of such an access.

A reset of ``pclk`` alone leaves the request toggle, the held request and
the ``clk_rx`` side as they are. A request that the reset abandoned is
carried out and answered at ``clk_rx`` as usual, and the APB side sends the
next request only when the two toggles match again. No answer is then taken
for the wrong access and no held request is carried out twice, at the cost
of a longer wait for the first ``clk_rx`` access after the reset (up to a
whole ``STAT_LOW`` wait). The request toggle is cleared only while
``clk_rx`` is in reset, which also gives it its value at power-up.

Floorplan
---------

The outline is a rectangle 1.5 times as wide as it is tall, sized so that
synthesized cells, taps and macros fill 48% of the core. That is low for a
block of this size, because the 512-bit shifter and the CRC trees need
wiring room. Data flows west to east along the long side.

* The west band holds the ingress registers. The decoder, the CRC engine
  and the packer fill the whole western half, with no macro in it.
* The nine FIFO macros stand in two rows (five and four) against the south
  edge in the east half. Their pins face pin channels on their west side,
  where the write staging and read capture flops are placed. A row of five
  is 41.8 um of macro plus five channels, and the two rows are 56 um tall.
* The eight context and statistics macros stand in one row against the
  north edge in the east half, in mirrored pairs whose pins face a shared
  channel, near the APB pins. The row is 66.9 um of macro plus four
  channels and 33.6 um tall.
* The context and statistics pipelines fill the rows between the two macro
  groups (about 30 um on a 120 um core), and egress and its output
  registers fill the east band.
* Macros stand flush with the core edge, or within a row of it, because
  rows shorter than 14 um get no taps.
* The clock pins and the three clock muxes are on the south edge near the
  middle, the APB, flow-control and test pins on the north edge, ingress on
  the west edge and egress on the east edge.

Signals route on M1 to M7. One third of the M7 tracks are reserved for the
top level's buses between the SerDes and the packet buffer. They form
full-height vertical channels over the east half (x from 110 to 170 um on
the first outline), where the macros already keep the datapath's vertical
wiring low, and they are blocked to the block's router and to its straps.
The power grid has M1 rails with M2 followers, M5 and M6 straps over the
whole core and the macros, and M7 straps outside the reserved channels,
which are the block's supply pins. The IR-drop limit is 3% per rail. The
floorplan record (``runs/floorplan.rst``) gives the outline, macro places
and grid that the first netlist got.

Sizes and margins
-----------------

Core estimate
~~~~~~~~~~~~~

The first estimate takes 6,000 um2 of standard cells and the 4,353.9 um2 of
macros at depth 64. At 48% utilization the core needs

  (6,000 + 4,354) / 0.48 = 21,571 um2,

and with a width of 1.5 times the height that is 1.5 h x h = 21,571, so
h = 119.9 um and the core is about 180 x 120 um. The cell area is a guess
until synthesis replaces it. The first synthesis gave 7,032 um2 of cells,
and with taps the floorplan record solves the core to 190.08 x 125.28 um.

FIFO throughput
~~~~~~~~~~~~~~~

At egress the FIFO drains one entry per ``clk_core`` cycle, 1.0 entry per
ns, while credits are free. At the ingress side a burst of ``w`` data words
takes ``ceil(w/2)`` segments and occupies ``w + 1`` word slots (its control
word included), but at least eight because of BurstShort. At 100% valid
eight word slots arrive per ``clk_rx`` cycle, so the FIFO fills at

  entries per ns = ceil(w/2) / max(w + 1, 8) x 8 / 4 x 1.0625.

.. list-table::
   :header-rows: 1

   * - Burst
     - Segments
     - Word slots
     - Entries per cycle
     - Entries per ns in
     - Net fill at 1.0 out
   * - 7 words
     - 4
     - 8
     - 1.000
     - 1.0625
     - 0.0625
   * - 9 words
     - 5
     - 10
     - 1.000
     - 1.0625
     - 0.0625
   * - 32 words
     - 16
     - 33
     - 0.970
     - 1.0303
     - 0.0303

At the average of 72% valid the worst case is 0.72 x 1.0625 = 0.77 entries
per ns, well under what egress drains. Only windows of 100% valid fill the
FIFO.

100%-valid windows
~~~~~~~~~~~~~~~~~~

With credits free a 100%-valid window fills the FIFO at the net rate above,
and the first burst is refused when ``free`` falls under 18 segments (4.5
entries). The window starts from the standing
occupancy ``L0``, the entries between allocation and the read pointer as
``clk_rx`` sees it. That is 3 cycles from allocation to commit (2.8 ns), up
to 7 ns to egress and 3 ``clk_rx`` cycles for the read pointer to come back
(2.8 ns), about 12.6 ns or 13 entries at 1.0625 entries per ns. The longest
window that a depth ``D`` absorbs is then

  T = (D - 4.5 - L0) / net fill.

.. list-table::
   :header-rows: 1

   * - FIFO_DEPTH
     - Headroom (entries)
     - 7-word bursts
     - 9-word bursts
     - 32-word bursts
   * - 32
     - 14.5
     - 232 ns, 246 cycles
     - 232 ns, 246 cycles
     - 479 ns, 508 cycles
   * - 64
     - 46.5
     - 744 ns, 790 cycles
     - 744 ns, 790 cycles
     - 1,535 ns, 1,630 cycles
   * - 128
     - 110.5
     - 1,768 ns, 1,878 cycles
     - 1,768 ns, 1,878 cycles
     - 3,647 ns, 3,874 cycles

Cycles are ``clk_rx`` cycles. ``L0`` is an estimate, and the workload run
measures it. The workload sizes its 100%-valid windows at 80% of ``T`` for
the depth under test and expects ``FIGURE rx_group_rate_pct`` at 100 in them.
A window longer than ``T`` must end in refusals counted in
``OVERFLOW_DROPS``, not in a lost or overwritten segment.

High-water threshold
~~~~~~~~~~~~~~~~~~~~

``fc_high_water`` rises when the entries from the read pointer to the
allocation pointer reach ``HW_THRESHOLD``, 48 of 64 after reset. The flag
tells the port's transmit side that egress is falling behind, so it can ask
the far end to slow down through in-band flow control. At 48 the flag stays
clear of normal occupancy: the standing 13 entries and the swing of 72%
traffic stay far below it. Above 48 there are 16 entries, and after the
4.5-entry admission reserve 11.5 entries remain before the first refusal.
At the worst sustained net fill with credits free (0.0625 entries per ns)
they last about 184 ns, 195 ``clk_rx`` cycles, which is the time the
flow-control loop has to act. When the packet buffer withholds credits, the
FIFO fills at up to 1.06 entries per ns and the same 11.5 entries last about
11 ns. No in-band loop is that fast, so in that case admission and
``OVERFLOW_DROPS`` protect the FIFO. The threshold is a register so that a
port with a slower loop can lower it. The flag counts from the allocation
pointer, so it rises a few cycles before the segments are written.

Sizing by FIFO depth
--------------------

The table gives the synthesis of the RTL of commit 2e23d6d at each depth
(``make synth-depths``), with the total area of cells and macros as
synthesis reports it. All three come out below the planned 48,000 cells,
and depth 64 comes nearest, so the block keeps ``FIFO_DEPTH`` at 64. The
first synthesis of an earlier RTL gave 48,810 cells at depth 64; the
channel-context rework since then removed about 3,300 cells of a priority
chain.

.. list-table::
   :header-rows: 1

   * - FIFO_DEPTH
     - FIFO macros
     - Macro area (um2)
     - Cells after synthesis
     - Cells and macros (um2)
   * - 32
     - 13 x ``fakeregfile_32x46``
     - 3,575.0
     - 44,527
     - 9,878.3
   * - 64
     - 9 x ``fakeregfile_64x64``
     - 4,353.9
     - 45,527
     - 10,937.9
   * - 128
     - 9 x ``fakeregfile_128x64``
     - 4,775.2
     - 45,268
     - 11,347.0

The macro area includes the eight context and statistics macros.

The reset bypass of commit aab438b changed the mapping around the resets,
and the RTL at that commit synthesizes at depth 64 to 45,017 cells (45,000
standard cells and 17 macros, 8,757 of them registers) and 10,924.9 um2,
of which 4,353.9 um2 are macros and 6,571.0 um2 standard cells.

With the function of release 1.1, the synthesis of the patched copy at
depth 64 and of the derivative's sources at depth 32 gives the figures
below. Synthesis counts the register files at their Liberty area (82.4,
229.3 and 275.2 um2 for the 32x46, 64x64 and 128x64), which is less than
their drawn area (102.1, 234.1 and 280.9 um2), so the table gives the
standard cells alone, which is what the floorplan counts. The derivative
saves 326 cells but only about 27 um2: the FIFO's pointers are one bit
narrower, and the rest of the block does not depend on the depth.

.. list-table::
   :header-rows: 1

   * - Release 1.1 function
     - Standard cells
     - Registers
     - Standard-cell area (um2)
     - Macros, drawn area (um2)
   * - ``ilkn_rx``, depth 64
     - 45,688
     - 8,760
     - 6,685.1
     - 17, 4,353.9
   * - ``ilkn_rx_fifo32``, depth 32
     - 45,362
     - 8,736
     - 6,657.8
     - 21, 3,575.0

RTL freeze
----------

The RTL is frozen at commit aab438b. From there on an RTL change needs a
reason from a sign-off report, a review finding or a failing test, and its
commit gives that reason. The frozen RTL gives these figures at the
floorplan, where taps and port buffers join the synthesized cells:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - standard cells after synthesis
     - 45,000 (6,571.0 um2)
   * - macros
     - 17 (4,353.9 um2)
   * - cells, taps and port buffers at the floorplan
     - 6,659.5 um2 and 4,859 taps (141.7 um2)
   * - utilization at the floorplan
     - 47.94% of the fixed core
   * - die
     - 192.375 x 128.25 um (24,672 um2)
   * - core
     - 186.948 x 124.47 um

From the freeze on the outline is fixed, as the next section derives, and
the layout settings hold it as numbers. A new synthesis or an ECO cannot
move it, and the floorplan stage stops if the netlist fills the fixed core
outside 47.5 to 48.5%.

Outline
~~~~~~~

The block is 1.5 times as wide as it is tall, at 48% utilization at the
floorplan. The frozen netlist brings 6,659.5 um2 of cells and port buffers
and 4,353.9 um2 of macros, and the taps add about 142 um2, so the core needs

  (6,659.5 + 4,353.9 + 142) / 0.48 = 23,240 um2.

Rows (0.27 um) and M4 tracks (0.048 um) meet every 2.16 um, so a macro
whose lower edge is on that grid sits on a row and has its M4 pins on
tracks. The FIFO row stands on the south edge of the core at y = 2.16 um.
The 33.6 um table row is placed on the highest grid line below the north
edge, y = 92.88 um, with its top at 126.48 um. The core ends at the next
row edge above it, 461 rows from the south edge, so

  core height = 461 x 0.27 = 124.47 um, and the tables stand 0.15 um below
  the north edge.

The width then follows from the area, 23,240 / 124.47 = 186.7 um. With
margins of 2.16 um on all sides the die would be 128.79 um tall and 1.5 x
128.79 x 128.79 = 24,880 um2, more than the 24,700 um2 that the sign-off
goal allows, so the north margin is cut to 1.62 um (it carries only the
APB, flow-control and test pins):

  die height = 2.16 + 124.47 + 1.62 = 128.25 um
  die width = 1.5 x 128.25 = 192.375 um

The west margin is 2.7 um (50 sites), which leaves 3,462 sites for the
core, 186.948 um, and an east margin of 2.727 um. A west margin of 2.16 um
would have made the core 1.511:1. The result:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - die
     - 192.375 x 128.25 um, 24,672 um2, aspect 1.5000
   * - core
     - (2.7, 2.16) to (189.648, 126.63) um, 186.948 x 124.47 um, aspect 1.502
   * - utilization at the floorplan
     - 47.94%

The floorplan check accepts a die and a core aspect of 1.49 to 1.51 and a
utilization of 47.5 to 48.5%.

Derivative ilkn_rx_fifo32
-------------------------

``ilkn_rx_fifo32`` is the same port with ``FIFO_DEPTH`` 32. It carries the
function of release 1.1 of ``ilkn_rx`` unchanged, keeps every port, pin
side, pin order, clock, reset and register address, and is built from the
same sources and scripts. The commit FIFO is 13 ``fakeregfile_32x46``
macros instead of nine ``fakeregfile_64x64``, so the block has 21 macros
and a smaller outline. The FIFO macros take 37% less area and the macros
as a whole 18% less. The price is burst absorption: a 100%-valid window
with credits free is absorbed for about 200 ns instead of about 700 ns, and
``fc_high_water`` gives the far end about 110 ns to slow down. A line card
whose far end obeys in-band flow control within that time, or whose
traffic has shorter windows, can place this block beside ``ilkn_rx`` or in
its place, with the top routed for the derivative's own pins and M7
band.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ilkn_rx``
     - ``ilkn_rx_fifo32``
   * - ``FIFO_DEPTH``
     - 64
     - 32
   * - commit FIFO
     - 9 x ``fakeregfile_64x64``
     - 13 x ``fakeregfile_32x46``
   * - macros in all
     - 17 (4,353.9 um2)
     - 21 (3,575.0 um2)
   * - ``ID`` register
     - 0x494C5258 ("ILRX")
     - 0x494C3332 ("IL32")
   * - ``HW_THRESHOLD`` after reset, useful range
     - 48, 0 to 64
     - 20, 0 to 32
   * - free space after reset
     - 256 segments
     - 128 segments
   * - headroom of a 100%-valid window, 7-word bursts
     - 46.5 entries, 744 ns
     - 14.5 entries, 232 ns
   * - die
     - 192.375 x 128.25 um (24,672 um2)
     - 185.895 x 123.93 um (23,038 um2)

The derivative's RTL is release 1.1's copy with a patch of its own
(``fifo32/ilkn_rx_fifo32.patch``), applied after release 1.1's patch. It
renames the top module to ``ilkn_rx_fifo32`` with ``FIFO_DEPTH`` 32 by
default, and sets the ``ID`` value and the ``HW_THRESHOLD`` reset value.
A parameter in ``rtl/`` would have served as well, but ``rtl/`` is the
frozen source of release 1.0, and a change there would have to be shown to
leave both released layouts unchanged. The patch leaves them untouched by
construction. The bench, its reference model and the case generator take
their depth-dependent figures from the same patch.

FIFO at depth 32
~~~~~~~~~~~~~~~~

An entry still holds four slots of 144 bits, 576 bits in all. Bit ``i``
of an entry is in macro ``i/46``, so macros 0 to 11 are full and macro 12
holds bits 552 to 575 in its bits 0 to 23. Its bits 24 to 45 are the 22
unused bits of the 598. Their write data is tied to 0 and their write mask
to 0, so they are never written, and their read data is left open. They
hold whatever the macro starts with, and nothing reads them. Each macro is
6.08 x 16.8 um with its pins on the west edge in M4, like the other
register files.

The pointers are one bit narrower than at depth 64: the FIFO address has 5
bits, the segment pointers (allocation, write and commit) 8 bits, and the
read pointer that crosses to ``clk_rx`` 6 bits in Gray code. The commit
pointer FIFO keeps its eight words and 4-bit Gray pointers, and its words
are 8 bits wide. With all eight words in use its writer waits, and its next
write carries the newest commit pointer. Every crossing keeps its scheme
and its one-period bound.

Depth-dependent figures
~~~~~~~~~~~~~~~~~~~~~~~

The admission rule is written in segments and does not change: a burst is
admitted while ``free`` is at least 18. At depth
32 ``free`` starts at 128 segments, and the reserve of 18 segments is 4.5
entries, as before. The standing occupancy ``L0`` does not depend on the
depth (about 13 entries at 100% valid), so the headroom of a 100%-valid
window is 32 - 4.5 - 13 = 14.5 entries. At the net fill of 0.0625
entries per ns that is 232 ns (246 ``clk_rx`` cycles) for bursts of 7
words, as section `100%-valid windows`_ gives. That section counts every
slot as committed three cycles after its allocation, but a burst commits
only at its close, so a burst longer than an entry keeps its slots
allocated until then. With the open burst counted, a cycle model gives
about 201 ns for bursts of 9 words and 377 ns for bursts of 32 words (479
ns without it). At depth 64 the difference is 6% and was hidden by the
workload's margin of 20%. At depth 32 it is up to 21%, so the workload
sizes its windows from the corrected figures and reports the peak
occupancy of each.

With credits withheld the FIFO fills at up to 1.06 entries per ns, so the
first refusal comes about 14 ns into the stall instead of 44 ns. From then
on bursts are refused and counted in ``OVERFLOW_DROPS``. No segment is lost
or overwritten, because the admission test and the allocation bound do
not depend on the depth.

Owed terminators take no room in rule 6, so they cannot shut admission at
this depth either. After a long stall of egress on a link that uses more
than 110 channels, the drain writes the owed terminators as room returns, in
the groups that open no packet burst. In the bench run ``owed_line_rate``
111 channels owe (239 at depth 64), and room returns while the link sends
bursts that rule 4 drops, so the drain writes one terminator a cycle there.
The 600 groups of 7-word SOP bursts on channels 250 to 255 that follow are
admitted as room allows (580 of them at this depth, all 600 at depth 64). A
link that opened a packet burst in every group from the moment room returned
would instead make the drain wait 128 cycles for each terminator and then
refuse the bursts opened until it writes (two for most terminators with
7-word bursts).

The high-water flag resets to 20 entries. At 48 of 64 the flag stood 35
entries above the standing occupancy and 11.5 entries below the first
refusal. At depth 32 both cannot be kept, since only 14.5 entries lie
between the two, so the threshold takes the middle: 7 entries above the
standing 13, which normal traffic at 72% valid does not reach, and 7.5
entries below the first refusal. Those 7.5 entries last about 120 ns (128
``clk_rx`` cycles) at the worst sustained net fill with credits free, and
a cycle model of the window gives 112 ns, which is the time the
flow-control loop has. The flag is therefore expected in every 100%-valid
window longer than about 90 ns. With credits withheld they last
about 7 ns, and admission protects the FIFO as at depth 64. Written as
48, the flag would never rise at depth 32, because the occupancy cannot
exceed 32 entries. The register keeps bits 6:0, and its useful range is 0
to 32. The occupancy counts a partly allocated entry as a whole one, so
at 32 the flag rises once 125 or more segments are allocated. That takes a
stall of egress and either a burst admitted at the last moment or owed
terminators written into the last free slots. Any value from 33 to 127
keeps the flag low, and since bits above 6 are dropped, a write of 128
gives 0, which holds the flag at 1.

The packer's window of three entries and the backlog limit of 12 slots do
not depend on the depth, and neither does the proof of the window bound,
which is run again at depth 32 on the derivative's ``rx_pipeline`` (record
"Window and commit bounds"). The writer's allocation check (the
allocation pointer never passes the read pointer plus 128 segments) has
no margin at any depth: a burst admitted with ``free`` at 18 that takes a
rule-1 terminator, 16 segments and a close terminator brings the
allocation pointer exactly to the read pointer plus the depth. At depth
32, as at 64, the induction proves it (``make alloc-proof``), with no
assumption on the owed terminators, since rule 6 no longer counts them.

Outline of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~

The outline is derived as in section `Outline`_, from the derivative's
synthesized netlist at the floorplan: 6,657.8 um2 of cells and port
buffers, 3,575.0 um2 of macros and about 136 um2 of taps, so the core
needs

  (6,657.8 + 3,575.0 + 136) / 0.48 = 21,602 um2.

The table row (33.6 um) again stands on a grid line of 2.16 um just below
the north edge, and the core ends at the next row edge above it. With the
table row at y = 86.40 um the core would be 117.99 um tall and, at 1.5:1,
177.2 um wide, which is 20,911 um2 and 49.6% utilization, over the band. The
next grid line, y = 88.56 um, gives

  core height = 445 rows x 0.27 = 120.15 um, the tables 0.15 um below the
  north edge,

  die height = 2.16 + 120.15 + 1.62 = 123.93 um,
  die width = 1.5 x 123.93 = 185.895 um.

With the west margin of 50 sites the core is 3,342 sites wide (180.468
um), with an east margin of 2.727 um.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - die
     - 185.895 x 123.93 um, 23,038 um2, aspect 1.5000
   * - core
     - (2.7, 2.16) to (183.168, 122.31) um, 180.468 x 120.15 um, aspect 1.502
   * - utilization at the floorplan
     - 47.82%

The die is within the goal of 23,200 um2 for this block.

Floorplan of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The data flow is the same as in ``ilkn_rx`` and so is the floorplan, with
the macros found in the netlist by their master and placed by the same
script from the derivative's settings (``flow/fifo32.cfg``).

* The 13 FIFO macros stand in two rows against the south edge of the east
  half, seven and six, beside the packer's output and under the egress
  pins. A row of seven is 42.6 um of macro and seven pin channels of 5.96
  um on the macros' west side, where the write staging and read capture
  flops go. The two rows are 34.56 um tall, against 56 um at depth 64.
* The eight context and statistics macros stand in one row against the
  north edge of the east half, in mirrored pairs around shared channels of
  5.83 um, near the APB pins, as in ``ilkn_rx``.
* Between the two macro groups, 51.8 um of rows hold the context and
  statistics pipelines and egress. The west half holds ingress, the
  decoder, the CRC engine and the packer, with no macro.
* Pins keep their sides and order: ingress on the west edge and egress on
  the east edge, all in M4 with the wires kept 0.1 um off the die edge
  beside them, APB, flow control and test pins on the north edge, and the
  clock pins with the three clock muxes on the south edge near the middle.
  The pins of an edge spread over the shorter edge at a smaller pitch.
* One third of the M7 tracks over the die, 969 tracks from x = 112.96 to
  174.98 um, stay free for the top in full-height channels over the east
  half, blocked to the block's router and straps.

The power grid is ``ilkn_rx``'s grid on the smaller die, with one
change: M1 rails with M2 followers, M5 straps of 0.216 um at a pitch of
5.4 um and M6 straps of 0.544 um at a pitch of 2.7 um (5.4 um in
``ilkn_rx``) over the core and the macros, and M7 straps outside the
reserved channels. The 21 macros
count 1.5 mW each, 31.5 mW in all against 25.5 mW at depth 64, on a die
7% smaller, and 13 of them stand under the reserved channels, where no M7
strap runs. The nearest VDD straps then stand 75 um apart, and the FIFO
rows are fed sideways on M6 over up to 37 um. With ``ilkn_rx``'s M6 the
first layout's static drop was 3.99% on VDD, over the limit of 3% per rail,
and sign-off's own IR script on the same layout with twice the M6 gave
2.40% (run record "Derivative ilkn_rx_fifo32: floorplan and layout",
section "Static IR drop"). Straps of twice the width break the deck's
rule of M6 at most 0.64 um wide, so the M6 pitch is halved instead. The clock trees have
the same targets: an insertion delay of at most 350 ps and a skew of at
most 80 ps on ``clk_rx``, ``clk_core`` and ``scan_clk``, with the 13 FIFO
macros written on ``clk_rx`` and read on ``clk_core``.

Model checking
--------------

The packet rules and the context pipeline were model-checked in Murphi.
Partial runs of the message model settled the packet rules before the
channel-context RTL was written, and the final runs of both models came
while that RTL was being finished. The context-pipeline model checks the
arrangement described above, with five bypass sources, while the RTL covers
the closes in flight with an eight-burst history, so the model does not
prove the RTL's bypass; the bench cases P-1 to P-7 exercise each source. ``make model`` runs ``model/murphi/run.sh``,
which builds both models with rumur, shows that each rule switch turned off
gives a counterexample, and then runs the models. The models' own README
says what each covers and leaves out.

.. list-table::
   :header-rows: 1

   * - Model
     - Size
     - States
     - Time (4 threads)
     - Result
   * - ``channel_messages.m``
     - 2 channels, FIFO of 4 segments, BurstMax of 1 segment, one fault
     - 3,718,378
     - 102 to 107 s
     - pass
   * - same, two faults (run once)
     -
     - 9,940,770
     - 274 s
     - pass
   * - ``context_pipeline.m``
     - 2 channels, groups of up to two control words, one fault
     - 901,687
     - 141 to 171 s
     - pass

The message model checks that each segment leaves on its own channel, that
egress sees SOP ... EOP or a terminator per channel, that the EOP error mark
matches what happened to the packet, that rules 1, 3 and 12 fire only on a
link that broke the protocol, that no unread slot is overwritten, and that
the FIFO always drains, owed terminators are written and no channel stays
discarding. The pipeline model checks each context read and write against
the rules applied one word at a time, and that the close queue never holds
two entries.

Findings
~~~~~~~~

Each finding is a counterexample against the plan as first written, and
each is a bench case. ``BCW(c, SOP, EOP)`` is a burst control word, ``D x n``
is n data words.

.. list-table::
   :header-rows: 1

   * - Id
     - Counterexample
     - Fix
   * - M-1
     - ``BCW(5,SOP)`` D x 16, ``BCW(5,SOP)`` D x 8, ``IDLE(EOP)``: with slots
       given out at decode, the rule-1 terminator lands behind the new
       packet's SOP segment.
     - slots given out after the context read (E4)
   * - M-2
     - 16 segments free, ``BCW(9,SOP)`` on an open written channel with 32
       words, or a 40-word burst closed with EOP: 17 segments written.
     - admission needs 18 + owed
   * - M-3
     - ``BCW(3,SOP)`` closed at once by ``IDLE``, then ``BCW(3)`` D x 8
       ``IDLE(EOP)``: the packet reaches egress without SOP.
     - SOP on the packet's first written segment (rule 12)
   * - M-4
     - refused burst owes a terminator, it is written, then ``BCW(7,SOP)``:
       rule 1 read literally writes a second terminator.
     - ``started`` cleared when a terminator is owed (rules 1 and 6)
   * - M-5
     - a refused single-burst packet closed with EOP leaves the channel
       discarding, and the next clean packet counts a protocol error.
     - a refused burst closed with EOP leaves the channel idle (rule 6)
   * - M-6
     - ``BCW(1,SOP)`` with a bad CRC and data in its group: its slots stop
       the commit pointer.
     - void slots committed past (R2-2)
   * - M-7
     - a burst control word whose type bit flips reads as an idle with a bad
       CRC, and 32 words of channel 6 are lost with no error.
     - a bad word of either type poisons (rules 7 to 9, R2-1)
   * - M-8
     - lost EOP, then SOP on the channel: the clean packet merges and
       inherits the old error.
     - rule 1 (R2-3)
   * - M-9
     - poison from an old bad word marks a later clean packet.
     - SOP clears poison (rule 2, R2-4)
   * - P-1
     - close of channel 3 two groups before its next open: the write lands
       at the read edge and the read returns old data.
     - last-write register as a bypass source
   * - P-2
     - second close of a group, in the queue when the channel is read.
     - queue as a bypass source
   * - P-3
     - close in the previous group, not yet written.
     - previous group's closes as a bypass source
   * - P-4
     - previous group's close of a burst whose opener failed its CRC.
     - that close dropped by the registered verdict
   * - P-5
     - ``errored`` of a cut burst closed in the previous group.
     - ``errored`` taken at E4 to E5 from the finished close
   * - P-6
     - bad idle earlier in the opener's own group.
     - poison at open includes same-group bad words
   * - P-7
     - flush while closes are in flight: a stale close lands after it.
     - flush clears the pipeline and holds the valid vector clear

Decisions
~~~~~~~~~

The rules left these points open, and the models settled them.

* Slots are given out in link order at one point, E4, after the context
  read. Only a failed CRC of the allocating group can still make a slot
  void.
* Admission needs 18 segments, and an admitted burst keeps its reservation
  until it closes.
* ``started`` means segments are written and no EOP or terminator has been
  written or owed. Owed terminators are one bit per channel, written by the
  drain of rule 6 when there is room, or first by the channel's next
  admitted burst.
* SOP goes on the packet's first written segment.
* A refused or dropped burst closed with EOP leaves its channel idle.
* A word with a bad CRC opens nothing, and its early effects are undone. A
  packet whose EOP was lost this way stays open until the next SOP on its
  channel.
* The poison register is set, cleared and consumed in link order at E5, and
  a flush clears it along with the owed bits.
* The context pipeline has exactly the five bypass sources listed in
  `Channel context pipeline`_, and a flush empties it.

Verification
------------

The testbench is written from this specification and the interface
specification, independently of the RTL, with a Python reference model
(``model/ilkn_rx_model.py``). Its runs are ``+test=workload`` (72% valid
with 100%-valid windows sized as above, reporting ``FIGURE
rx_group_rate_pct``, ``FIGURE egress_entry_rate_pct`` and ``FIGURE
commit_latency_max_cycles``), ``+test=crc_errors``, ``+test=protocol``
(with trains of rule-1 terminator groups that build a write backlog),
``+test=overflow`` (credits withheld), ``+test=two_closes``,
``+test=window_overflow`` (the cases of the run records "Packer window
overflow" and "Bench mutants of release 1.1" at the full group rate), ``+test=second_opener`` (later burst
control words in a group, with the counters read after every case),
``+test=protocol_random``, ``+test=flush_drop``, ``+test=resets`` (each
reset alone in mid-traffic, at the minimum length, with an access in the
first cycle after it, and open packets in every egress slot ahead of
``rst_rx_n``) and ``+test=apb``. Each model finding above is one of their
cases.

The bench computes the commit edge of each burst from rule 6 of the
interface specification and checks the beat that carries its first segment
against the lower limit of section "Commit latency" there. While
``eg_credit`` has been held at 1 since before the commit, it also checks a
limit tighter than the 7 ns, because simulated flops never resolve late: one
``clk_rx`` cycle and four ``clk_core`` cycles (4.94 ns) after the commit, or
one ``clk_core`` cycle after the beat before if that is later, plus one
``clk_core`` cycle for each entry that the reader passes without a beat
before the burst's own entry. Those are the entries between the one with the
last segment shown and the burst's, and the former once more unless that
segment was in its last slot, because a partly sent entry is read again. The
workload run reports the time
from the edge that samples a closing control word to that beat, less 7 ns,
in ``clk_rx`` cycles rounded up, as ``FIGURE commit_latency_max_cycles``,
which bounds the cut-through latency of the block as a whole.

The run ``+test=protocol_random`` sends random protocol errors at the full
group rate on four channels: burst control words closer than BurstShort,
also two in one group, mid-packet SOPs, missing SOPs, empty bursts closed
with EOP, bad CRCs and bursts over BurstMax. It plays one round from reset
for each of three seeds from ``+seed`` on (``+seeds=N`` sets the count),
and fails if a round has no refusal behind the write backlog or no later
burst control word. The bench model also fails a run in which more than 16
slots wait after a write step, which the packer's window cannot hold.

The run ``+test=flush_drop`` asserts ``rst_core_n`` while a burst refused
behind the write backlog is in flight, with the flush reaching the
``clk_rx`` logic 3 to 8 cycles after the edge that samples the refused
group, and expects ``OVERFLOW_DROPS`` to count it from a lag of 5. That
lag holds because simulated flops never resolve late. A first synchronizer
stage that resolves late would count it from a lag of 4, which the
interface allows, so the run checks the RTL rather than the interface.
