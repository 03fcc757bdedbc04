Interface
=========

``ilkn_rx`` takes the protocol words of one 16-lane Interlaken port from the
PCS on ``clk_rx``, checks the CRC24 of every control word, and hands the
bursts to the packet buffer on ``clk_core`` as 128-bit segments.  Statistics
and error counts are read over APB on ``pclk``.  This page gives everything
that is seen at the ports and registers.  Internal structure is in the
specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk_rx``
     - in
     - 1
     -
     - 1.0625 GHz clock from the PCS
   * - ``clk_core``
     - in
     - 1
     -
     - 1.0 GHz packet-buffer clock, asynchronous to ``clk_rx``
   * - ``pclk``
     - in
     - 1
     -
     - 250 MHz APB clock, asynchronous to both
   * - ``scan_clk``
     - in
     - 1
     -
     - 100 MHz test clock, used only when ``test_mode`` is 1
   * - ``rst_rx_n``, ``rst_core_n``, ``rst_apb_n``
     - in
     - 1 each
     - async
     - active-low resets of the three domains
   * - ``rx_valid``
     - in
     - 1
     - ``clk_rx``
     - the group of eight words is valid
   * - ``rx_data``
     - in
     - 512
     - ``clk_rx``
     - word ``i`` in bits ``64*i+63:64*i``; word 0 is first in time
   * - ``rx_ctrl``
     - in
     - 8
     - ``clk_rx``
     - bit ``i`` set: word ``i`` is a control word
   * - ``eg_valid``
     - out
     - 1
     - ``clk_core``
     - one FIFO entry is transferred in this cycle
   * - ``eg_data``
     - out
     - 512
     - ``clk_core``
     - segment ``s`` in bits ``128*s+127:128*s``
   * - ``eg_seg_valid``
     - out
     - 4
     - ``clk_core``
     - segment ``s`` carries data in this beat
   * - ``eg_seg_sop``, ``eg_seg_eop``, ``eg_seg_err``
     - out
     - 4 each
     - ``clk_core``
     - start of packet, end of packet and error, per segment
   * - ``eg_seg_empty``
     - out
     - 16
     - ``clk_core``
     - empty bytes at the end of segment ``s``, in bits ``4*s+3:4*s``
   * - ``eg_seg_chan``
     - out
     - 32
     - ``clk_core``
     - channel of segment ``s``, in bits ``8*s+7:8*s``
   * - ``eg_credit``
     - in
     - 1
     - ``clk_core``
     - one entry credit is returned in each cycle that it is high
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - ``pclk``
     - APB control
   * - ``apb_paddr``
     - in
     - 12
     - ``pclk``
     - byte address; bits 1:0 are ignored
   * - ``apb_pwdata``, ``apb_prdata``
     - in, out
     - 32 each
     - ``pclk``
     - APB data
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1 each
     - ``pclk``
     - APB completion and error
   * - ``fc_high_water``
     - out
     - 1
     - ``clk_rx``
     - FIFO occupancy is at or above the threshold
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 selects ``scan_clk`` for all three clock trees and bypasses the
       reset synchronizers
   * - ``scan_en``
     - in
     - 1
     - ``scan_clk``
     - 1 shifts the scan chains
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16 each
     - ``scan_clk``
     - the heads and tails of the 16 scan chains

In functional use ``test_mode`` and ``scan_en`` are held at 0 and
``scan_in`` is don't care.  ``scan_out`` is 0 while ``scan_en`` is 0 in the
RTL.  The chains are stitched after placement, so in the netlist
``scan_out`` follows the last flop of each chain.

Ingress
-------

The PCS has already removed the framing layer.  A group is taken on every
rising edge of ``clk_rx`` at which ``rx_valid`` is 1, and there is no
back-pressure.  Groups with ``rx_valid`` at 0 hold no words, and
``rx_data`` and ``rx_ctrl`` are then ignored.  Word 0 of a group is earlier
on the link than word 7, and word 0 of the next valid group follows word 7.

Control words
~~~~~~~~~~~~~

A word whose ``rx_ctrl`` bit is set is a control word.  Its fields are those
of the Interlaken Protocol Definition, section "Burst Control Word" and
"Idle Control Word".  Bit 63 is not checked, because the PCS has already
used it.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Use here
   * - 62
     - type
     - 1 burst control word, 0 idle control word
   * - 61
     - SOP
     - start of packet, burst control words only
   * - 60:57
     - EOP format
     - ``0000`` no EOP; ``1xxx`` EOP with ``xxx`` valid bytes in the last
       data word (``000`` meaning eight); ``0001`` EOP with error (the last
       word counts eight valid bytes); other codes are taken as no EOP
   * - 56
     - reset calendar
     - ignored
   * - 55:40
     - in-band flow control
     - ignored
   * - 39:32
     - channel
     - channel of the burst that the word opens
   * - 31:24
     - multiple-use
     - ignored
   * - 23:0
     - CRC24
     - checked

The CRC24 of a control word covers every word since the previous control
word and the control word itself, with its own CRC field taken as zero.  The
polynomial is 0x328B63, the register starts at all ones, each word enters
most significant bit first (bit 63 down to bit 0), nothing is reflected, and
the result is inverted.  It is the CRC of the Interlaken Protocol Definition,
section "CRC24".  After a reset of ``clk_rx`` the first control word's CRC
covers every word since the reset.  A reset of ``clk_core`` alone does not
restart the CRC, which runs on over the words that are taken.  The groups
discarded during the flush are left out, so if any were discarded the next
control word normally fails its CRC.

As an example, an idle control word alone after another control word, with
all fields zero apart from the CRC, is ``0x0000_0000_00`` followed by its
CRC in bits 23:0; the reference model (``model/``) computes it.

Bursts
~~~~~~

A burst control word closes the burst that is open, if any, and opens a new
burst on its channel.  An idle control word closes the open burst, if any,
and opens nothing.  The data words between a burst control word and the
next control word are the data of the burst that it opened.  Both kinds of
control word carry the EOP format and the CRC of the burst that they close.
Data words that arrive while no burst is open are discarded and counted in
``DISCARDED_WORDS``.

The link keeps BurstMax at 256 bytes (32 words) and BurstShort at 64 bytes,
so burst control words are at least eight words apart and a group holds at
most one.  A group can still close two bursts: a burst control word closes
one and opens a short one that an idle control word with EOP closes in the
same group.  The block accepts any sequence of words.  A sequence that
breaks these rules is handled by the error rules below.

A group opens at most one burst, with its first burst control word (first
by its type bit as received, whatever its CRC).  A later burst control word
in the same group closes the open burst, if any, as an idle control word
would, with its EOP format and CRC, and opens nothing.  Its SOP and channel
are ignored, and the data words after it up to the next control word are
discarded and counted in ``DISCARDED_WORDS``.  Because the packet that it
may have started is lost, the group counts 1 in ``PROTOCOL_ERRORS`` however
many such words it holds, and every channel gets the poison mark, as after
a bad CRC (rule 8).  Its CRC is checked as for any control word, and with a
bad CRC rules 7 to 10 apply as well.  Such a word sets no FIFO slot aside.
Two burst control words closer than BurstShort in different groups open a
burst each.  Release 1.0 ignored a later burst control word without a
count or a mark, so a packet could lose its start and be merged into the
packet before it with no error.

Packets and channels
~~~~~~~~~~~~~~~~~~~~

Each of the 256 channels carries one packet at a time.  A channel is idle,
open (a packet has started) or discarding (the rest of a packet is being
dropped).  After a reset of ``clk_rx`` or of ``clk_core`` every channel is
idle.  A burst is dropped when any of the rules below says so.  A dropped
burst sends no valid segment to egress, although slots that were set aside
for it before the decision stay in the FIFO, marked not valid, until they
are read out.

Burst control word with a good CRC, on channel ``c``:

1. SOP set and channel ``c`` open or discarding: the old packet has lost its
   EOP.  ``PROTOCOL_ERRORS`` counts 1, and if any segment of the old packet
   was written and no terminator has ended it or is waiting for it, one
   terminator segment is written for channel ``c``.  The channel then takes
   the new packet as if it had been idle.
2. SOP set: the channel becomes open with a clean packet, and its poison
   mark (below) is cleared.  The burst is admitted or refused as in rule 6.
3. SOP clear and channel ``c`` idle: the burst is dropped and
   ``PROTOCOL_ERRORS`` counts 1.
4. SOP clear and channel ``c`` discarding: the burst is dropped and counted
   in ``DISCARDED_BURSTS``.  If it ends with EOP, the channel becomes idle.
5. SOP clear and channel ``c`` open: if the poison mark of ``c`` is set, the
   packet becomes errored and the mark is cleared.  The burst is admitted
   or refused as in rule 6.
6. Admission: the burst is admitted if the FIFO has room for a whole
   BurstMax burst (16 segments) and two more segments, beyond the slots set
   aside ahead of its opening word in the same group.  The two extra
   segments are for the terminator that rule 1 writes ahead of the burst
   and for the one that the burst needs if it is cut or empty and closed
   with EOP (rules 11 and 12).  No room is kept for terminators that are
   waiting.  The drain below writes them in groups that open no packet
   burst, and a burst is refused for the drain only once the drain has
   waited out its limit.  A refused burst is dropped, ``OVERFLOW_DROPS``
   counts 1, and the channel becomes discarding (idle again at the close,
   if the refused burst itself ends with EOP).  If any segment of that
   packet was written before and no terminator has ended it, the
   terminator is owed.  It is written by the drain below, or by the
   channel's next admitted burst ahead of its first segment, whichever
   comes first.
   A burst that needs a terminator ahead of it (rule 1, or one that its
   channel is owed) is also refused while more than 12 slots wait to be
   written to the FIFO (the write backlog below), and its terminator is
   then owed.  The limit leaves the packer's window of three entries room
   for what the group adds after the test and for a terminator of rule 11
   or 12, which is never tested.  Release 1.0 set it at 16, and a link with
   protocol errors could then overflow the window (run record "Packer
   window overflow").  With the limit of 12 the window cannot overflow
   for any input, and every admitted burst commits by edge ``n + 8``: both
   are proved by induction on ``rx_pipeline`` with free link input (run
   record "Window and commit bounds").

   The write backlog is counted in ``clk_rx`` cycles, where cycle ``n`` is
   the edge that samples a group at the pins, with ``rx_valid`` 1 or 0.
   Each cycle sets FIFO slots aside in stream order:

   * a segment of a burst is set aside by the cycle whose group brings the
     burst's next word, which is the next data word (also one beyond
     BurstMax) or the closing control word;
   * a terminator of rules 11 and 12 is set aside by the cycle of the
     closing control word, one of rule 1 or an owed one taken by a burst
     by the cycle of its opening word, and a drained one (below) by the
     cycle that drains it, after the slots of the carried burst and its
     close terminator and ahead of those of the burst that the cycle opens;
   * slots written not valid: a burst control word with a bad CRC takes
     the terminator slot and the segment slots that it would take, for the
     segments set aside in its own cycle and the two after and the one it
     holds then; and a burst that opens on the same channel as a burst
     opened in the cycle before also takes the slots that it would take if
     that burst had failed its CRC (its terminator, and its segments of
     its own cycle and the next and the one held then), because the
     verdict of that burst is not known yet.  A segment held then is set
     aside by the cycle that brings the burst's next word or its close, as
     for an admitted burst.

   The terminator slot of a burst control word with a bad CRC is that of
   rule 1 or an owed one, set aside by the cycle of the word, and that of
   rule 11 or 12 that the burst would need at its close, set aside by the
   cycle of its closing control word, however late that comes.  The
   same-channel clause also covers a word with a bad CRC, although it opens
   nothing.  A word under that clause, of either CRC, takes one terminator
   slot in its own cycle if either case needs one there, ahead of its burst
   or at a close with EOP in that cycle, and at a later close the one that
   the actual case needs.  It takes the segment slots of the actual case
   (up to two cycles on for a bad CRC) if that case would take the burst,
   and otherwise those of the other case (its own cycle and the next) if
   that case would.
   For example, a good SOP burst on channel 220 takes a rule-1 terminator,
   the next group closes it with an idle control word with EOP, and two
   words later a burst control word with SOP on channel 220 and a bad CRC
   opens nothing.  Had the burst before failed, channel 220 would still
   hold its old packet, so the word sets aside a terminator slot, which is
   written not valid.

   The FIFO writes at most one entry a cycle.  The write step of cycle
   ``n`` writes, in the oldest entry that has slots waiting, the waiting
   slots up to the end of the entry, as far as cycles up to ``n - 2`` have
   set them aside.  So a slot of cycle ``n`` is written at the fourth edge
   after it at the earliest.  The backlog that a burst opened in cycle
   ``n`` meets is every slot set aside by cycles before ``n`` and by its
   own group ahead of its opening word, less the slots written by the
   steps of cycles up to ``n - 1``.  For example, from an empty FIFO a
   train of groups that each open a 7-word SOP burst on a written channel
   (a terminator and four segments each) meets backlogs of 0, 5, 10, 11,
   12 and so on, and its sixth burst, at 13, is refused.

   Owed terminators are written by a drain that walks the owing channels,
   one a cycle. The drain sees a channel's owed bit from the fourth cycle
   after the opening word of the burst that left it owed, and no more from
   the fourth cycle after the opening word of a burst that takes it or the
   second cycle after a drain. In each cycle the drain is on one channel.
   In cycle ``n`` it stays on the channel of cycle ``n - 1`` if it waited there
   (below). Otherwise it moves to the lowest channel above that one that it
   saw owing at ``n``, or to the lowest channel that it saw owing at ``n`` if
   there is none above. If it saw no channel owing, it stays where it was.
   After a reset or a flush it is on channel 0.

   The drain skips its channel ``c`` in cycle ``n`` if it no longer sees ``c``
   owing at ``n + 1``, if a burst of ``c`` opened in cycle ``n - 1`` or ``n - 2``
   takes slots (it is admitted for either verdict of the burst before it),
   or if the group of cycle ``n`` opens a packet burst of ``c``. Such a burst
   can take the terminator itself. A packet burst is one that starts or
   continues a packet (SOP set, or its channel open, for either verdict of
   the burst before it). A burst that rules 3 and 4 drop for both verdicts
   is not one, so it does not make the drain skip ``c``. A burst control word
   with a bad CRC counts here as the burst that it would open, because its
   verdict comes later.

   The drain is overdue in cycle ``n`` once, since its last write or the
   last cycle in which it saw no channel owing, 128 cycles have passed in
   which it saw a channel owing and a slot free (as below) but wrote
   nothing.

   Unless it skips ``c``, the drain writes the terminator of ``c`` in cycle ``n``
   if all of the following hold:

   * at most 8 slots wait, counted as above with the slots that cycle ``n``
     sets aside for the carried burst and for its close terminator;
   * a slot is free beyond those and beyond 18 slots for an admitted burst
     that is open across cycle ``n``. The 18 are counted in full, whatever
     that burst has already used;
   * the group of cycle ``n`` opens no packet burst, or the drain is
     overdue.

   Otherwise it waits on ``c``. The terminator takes the slot after those of
   the carried burst. Before the drain is overdue no burst is refused for
   it. Once it is overdue, and as long as it does not skip ``c`` and a slot
   is free, a burst opened in cycle ``n`` on another channel is refused for
   room, whether the drain writes in that cycle or the backlog holds it. So
   a link that keeps the write port busy gives the port back for the
   terminator, and no burst opened in the drain's group is admitted. A
   burst of ``c`` is never refused for the drain. Free slots count the
   entries whose egress beats left before the edge of cycle ``n - 1``. A
   beat within about one ``clk_rx`` cycle of that edge may or may not be
   counted, because the read pointer crosses to ``clk_rx`` through a
   synchronizer, so a drain that waits only for room can come a cycle
   earlier or later.

   For example, with channels 160 to 167 each holding a started packet, a
   train of ten SOP bursts of 7 words on them meets a backlog of 13 at its
   sixth burst (channel 165), which is refused and owes its rule-1
   terminator. The last four bursts meet 9 to 12 waiting slots and are
   admitted with their own rule-1 terminators. An SOP burst on channel 170
   in the next group is admitted too, since the drain has waited only a few
   cycles, and ``OVERFLOW_DROPS`` counts 1 in all. The group after it closes
   that burst with EOP and opens no burst, but 13 slots wait there and 9 in
   the cycle after, so the terminator of 165 is written in the third group
   after the burst on 170, with 5 slots waiting.

   With ``R`` channels owing and a slot free beyond the reservation of an
   open burst, the drain reaches each owing channel within ``R`` cycles and
   writes there on the first group that opens no packet burst while at
   most 8 slots wait. A link that never offers such a group makes the
   drain overdue after 128 cycles. From then on every burst opened on
   another channel is refused, so the backlog falls to 8 once the carried
   burst has ended (at most four groups for BurstMax) and the write step
   has caught up (two cycles), and the drain writes within 8 cycles. So an
   owed terminator is written within ``136 x R`` cycles once a slot stays
   free, at most 34,816 cycles (32.8 us) with all 256 channels owing,
   unless an admitted burst of its own channel writes it first. A burst
   refused while the drain is overdue can leave its own terminator owed,
   and that one waits in turn.

Control word with a bad CRC, of either type:

7. The burst that it closes, if any, is closed with its last segment
   errored, and its packet is errored.  The EOP format of the word is used
   as it stands.
8. Every channel gets the poison mark, so the next burst of each packet
   that was open at that moment marks that packet errored (rule 5).  A
   channel whose next burst has SOP clears the mark (rule 2).
9. The data words that follow it, up to the next control word, are
   discarded and counted in ``DISCARDED_WORDS``.  If it is a burst control
   word, the burst that it would open is dropped, because its channel field
   cannot be trusted.  Its type bit is not trusted either, which is why an
   idle control word with a bad CRC is handled the same way.
10. ``CRC_ERRORS`` counts 1.  If the closed burst was admitted, the
    per-channel CRC error counter of its channel counts 1 as well, and a
    word that closes a dropped burst counts only in ``CRC_ERRORS``.

Other rules:

11. An admitted burst longer than BurstMax is cut after 16 segments.  The
    16th segment is errored, the packet is errored, the rest of the burst's
    words are discarded and counted in ``DISCARDED_WORDS``, and
    ``OVERSIZE_BURSTS`` counts 1.  If the cut burst is closed with EOP, one
    terminator segment ends the packet.  The words of a burst dropped by
    rule 3, 4 or 6 are counted nowhere, whatever its length.
12. A burst with no data words writes nothing, but its SOP and EOP still
    act on the channel, so the packet's first written segment carries the
    SOP.  If it is closed with EOP and any segment of its packet was
    written, a terminator ends the packet, and ``PROTOCOL_ERRORS`` counts
    1.  If it is closed with EOP and nothing of the packet was written, the
    channel becomes idle and nothing is counted.
13. A packet is errored if a rule above says so, or if its closing EOP
    format is ``0001``.  The error shows at egress on the last segment of
    the burst where it arose, and on the packet's EOP segment.

A terminator segment has ``eg_seg_valid`` 1, the channel of the packet,
SOP 0, EOP 1, error 1, empty 15 and data zero.  It reaches egress after
every earlier segment of its channel and before any later one.  When the
FIFO has room it takes the place in the segment stream of the burst that
caused it.  When it has to wait (it is owed), it is written by the drain
of rule 6 once a slot is free beyond the reservation of an open burst,
within the bound given there, and always ahead of the next admitted burst
of its channel.

Segments
~~~~~~~~

Each admitted burst is cut into segments of two data words (16 bytes).  The
first data word of a segment is in bits 63:0 of the segment and the second
in bits 127:64.  Byte order within a word is that of the link, so the first
byte on the link is bits 63:56 of the first word.  Every burst starts a new
segment.  The last segment of a burst can hold one word, and it then has 8
empty bytes.  On a burst that ends with EOP the last segment's empty count
also counts the unused bytes of the last word.  A segment carries:

.. list-table::
   :header-rows: 1

   * - Field
     - Value
   * - channel
     - the burst's channel
   * - SOP
     - 1 on the first segment written for a packet that opened with SOP
       (normally the first segment of its SOP burst)
   * - EOP
     - 1 on the last segment of a burst that closed with EOP (any EOP code)
   * - error
     - 1 on the last segment of an errored burst, on the EOP segment of an
       errored packet, and on a terminator
   * - empty
     - ``16 - valid bytes``; 0 to 15

Egress
------

The FIFO holds 64 entries of four segment slots.  Segments fill the slots
in stream order, so an entry can hold the tail of one burst and the head of
the next.  A burst's segments become visible to the reader when its closing
control word has been checked (its commit).  Egress sends entries in order.
A beat with ``eg_valid`` 1 carries at least one valid segment, and
``eg_seg_valid`` marks which.  Slots that are not valid carry zero in every
field, so with ``eg_valid`` 0 every other ``eg_*`` output is 0.  An entry
with no valid slot leaves without a beat and without a credit, one
``clk_core`` cycle after the entry before it if egress then holds a credit,
else two ``clk_core`` cycles after the edge at which egress has one again.
When the reader has caught up with the writer it may send an entry
whose later slots are not committed yet, and send the same entry again when
they are, marking only the new segments.  Valid segments, taken beat by
beat and slot by slot in order, are the segment stream of the link.

Credits
~~~~~~~

After ``rst_core_n`` is released egress holds 16 credits.  Each beat takes
one, and each cycle with ``eg_credit`` at 1 returns one.  Egress sends
nothing with no credit.  Returns beyond 16 held credits are ignored.

Commit latency
~~~~~~~~~~~~~~

A burst is committed when the ``clk_rx`` commit pointer covers its last
segment, and all its segments become visible to the reader at once.  The
commit pointer moves to the end of the slots set aside by the cycle ``n``
of the burst's closing control word, less those of a burst that cycle
opens and leaves open (a terminator written ahead of that burst is
covered).  A terminator drained in cycle ``n`` is committed with the
slots of cycle ``n`` if no burst that took slots at its opening stays open
across cycle ``n``, and otherwise with that burst's close.  The pointer
moves at the edge after the write step (rule 6)
that writes the last of those slots, and no sooner than edge ``n + 4``.  A
burst whose slots are written at the first chance is therefore committed
at edge ``n + 5``, five cycles after the edge that samples its closing
control word, and a write backlog delays it.  It must be committed by edge
``n + 8``, and the backlog limit of rule 6 keeps it there (the runs of the
bench commit at ``n + 4`` to ``n + 7``).

The first segment of a commit appears at ``eg_*`` no sooner than one
``clk_rx`` cycle and three ``clk_core`` cycles after the commit edge (the
pointer crosses through a synchronizer).  While egress holds a credit and
the reader has caught up, it appears at most 7 ``clk_core`` cycles (7 ns)
after the commit, and one cycle later for each entry still waiting ahead
of it.  The 7 ns allow for a first synchronizer stage that resolves late.

High-water flag
~~~~~~~~~~~~~~~

``fc_high_water`` is a register on ``clk_rx``.  It is 1 while the FIFO's
occupancy, counted in whole entries from the read pointer to the
allocation pointer, is at or above ``HW_THRESHOLD``, and 0 during a reset of
``clk_rx`` or ``clk_core``.  The allocation pointer counts every segment of
an admitted burst a few cycles after its words reach the pins and before
the segments are written, so the flag can rise ahead of the writes.

Registers
---------

APB accesses are 32 bits wide.  Registers of the ``pclk`` domain answer in
the access phase with no wait state.  Registers of the ``clk_rx`` domain
add wait states for the crossing (up to about 12 ``pclk`` cycles).  A
``STAT_LOW`` read also waits for a ``clk_rx`` cycle in which no burst of the
same half of the channels (channels 0 to 127 or 128 to 255) closes, so it can
take longer while such bursts close in every cycle of a 100%-valid window.
An access to a ``clk_rx`` register that ``rst_apb_n`` abandoned is still
completed at ``clk_rx``, and the next access to a ``clk_rx`` register waits
for that before its own request goes out, so its wait states can include the
abandoned access's.  An
access to an address that is not listed, a write to a read-only register,
and any access to a ``clk_rx`` register while ``clk_rx`` is in reset end
with ``apb_pslverr`` 1, and one that starts before the block is ready after
``rst_rx_n`` may.  Reads that end in an error return zero, and writes
that end in an error change nothing.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Domain
     - Reset
     - Meaning
   * - 0x000
     - ``ID``
     - RO
     - ``pclk``
     - 0x494C_5258
     - block identifier
   * - 0x004
     - ``SCRATCH``
     - RW
     - ``pclk``
     - 0
     - free for software
   * - 0x008
     - ``HW_THRESHOLD``
     - RW
     - ``clk_rx``
     - 48
     - bits 6:0, high-water threshold in entries (0 to 64); other bits read 0
   * - 0x00C
     - ``FIFO_LEVEL``
     - RO
     - ``clk_rx``
     - 0
     - bits 8:0, occupancy in segments (allocation pointer less read
       pointer)
   * - 0x010
     - ``OVERFLOW_DROPS``
     - RO
     - ``clk_rx``
     - 0
     - bursts refused by rule 6, for want of room or behind a write
       backlog
   * - 0x014
     - ``PROTOCOL_ERRORS``
     - RO
     - ``clk_rx``
     - 0
     - rules 1, 3 and 12, and groups with a second burst control word
   * - 0x018
     - ``CRC_ERRORS``
     - RO
     - ``clk_rx``
     - 0
     - control words with a bad CRC
   * - 0x01C
     - ``OVERSIZE_BURSTS``
     - RO
     - ``clk_rx``
     - 0
     - bursts cut at 16 segments
   * - 0x020
     - ``DISCARDED_WORDS``
     - RO
     - ``clk_rx``
     - 0
     - data words dropped outside bursts, after a bad CRC and beyond
       BurstMax in an admitted burst
   * - 0x024
     - ``DISCARDED_BURSTS``
     - RO
     - ``clk_rx``
     - 0
     - bursts dropped while their channel was discarding (rule 4)
   * - 0x030
     - ``STAT_SELECT``
     - RW
     - ``pclk``
     - 0
     - bits 7:0 channel, bits 9:8 counter (0 packets, 1 bytes, 2 CRC
       errors); other bits read 0
   * - 0x034
     - ``STAT_LOW``
     - RO
     - ``clk_rx``
     - 0
     - reads the selected 64-bit counter, returns bits 31:0 and keeps bits
       63:32 for ``STAT_HIGH``
   * - 0x038
     - ``STAT_HIGH``
     - RO
     - ``pclk``
     - 0
     - bits 63:32 of the counter that the last ``STAT_LOW`` read without
       error returned

The 32-bit error counters of the ``clk_rx`` domain wrap, and are cleared by
``rst_rx_n`` only.  A ``STAT_LOW`` read with counter select 3 ends with
``apb_pslverr`` 1.

Per-channel counters
~~~~~~~~~~~~~~~~~~~~

The block keeps three 64-bit counters for each channel.  They wrap, and a
reset of ``clk_rx`` clears all of them.  A reset of ``clk_core`` clears none.

.. list-table::
   :header-rows: 1

   * - Counter
     - Counts
   * - packets (0)
     - EOP segments written to the FIFO for the channel, errored ones
       included, terminators excluded
   * - bytes (1)
     - valid bytes of the data segments written to the FIFO for the channel
   * - CRC errors (2)
     - admitted bursts of the channel closed by a control word with a bad
       CRC

A ``STAT_LOW`` read returns a value that every close up to some cycle has
updated and no later close has.  Every close whose control word was sampled
at the pins before the setup phase of the access is among them, and a read
of an error counter likewise counts every group sampled before then.  When
the read and the update of a burst on the same channel meet, the order is
free: the value is either before or after that update, never a mix.  Two closes in one group update the
counters in link order.

Where requests meet
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - two closes in one group, same channel
     - both updates count, in link order
   * - two closes in one group, different channels
     - both updates count; the order between channels is free
   * - ``STAT_LOW`` read against an update of the same channel and counter
     - free: before or after the update, never torn
   * - a terminator against a new burst of the same channel
     - the terminator is first in the segment stream
   * - an APB write of ``HW_THRESHOLD`` against a change of occupancy
     - the flag follows the new threshold from at most 4 ``clk_rx`` cycles
       after the write completes
   * - ``eg_credit`` in the same cycle as a beat
     - both count; the credit count is unchanged

Resets
------

Each reset can fall at any time, and its domain's clock must run while it is
low.  The domain's logic enters reset at the second rising edge of its clock
after the fall, and transfers at the first edge are taken as before the
reset.  The release goes through a synchronizer in the domain.  Each reset
must be held low for at least 40 ns, which covers ten ``pclk`` cycles.  The
block is ready 16 cycles of the domain's clock after the reset's rising
edge.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``rst_rx_n``
     - ingress groups are discarded; the FIFO is flushed on both sides;
       every channel becomes idle; per-channel and error counters clear;
       ``fc_high_water`` is 0; ``HW_THRESHOLD`` returns to 48; after the
       flush, egress closes every packet that it had started and not ended
       with a terminator segment
   * - ``rst_core_n``
     - ingress groups are discarded from the ``clk_rx`` edge at which the
       flush arrives, no later than the 9th after the fall, and groups
       before it are taken as before the reset; egress sends nothing and
       returns to 16 credits; the FIFO is flushed on both sides and every
       channel becomes idle, so each waits for SOP;
       the write backlog is emptied, owed terminators are cleared and an
       open burst ends, so the rest of its words are discarded; counters
       are kept
   * - ``rst_apb_n``
     - ``SCRATCH`` and ``STAT_SELECT`` and ``STAT_HIGH`` clear; an access in
       progress is abandoned, and an abandoned write to ``HW_THRESHOLD`` may
       or may not take effect; nothing else changes

During a flush, ingress groups are discarded and counted nowhere.  Groups
from the 17th ``clk_rx`` cycle after the last of the two FIFO resets rises
are accepted.  Groups between the rise and then may be taken or discarded,
so ``rx_valid`` must be 0 in that time.
The first APB access can start in the 3rd ``pclk`` cycle after
``rst_apb_n`` rises.

An APB access to a ``clk_rx`` register that is in flight when ``rst_rx_n``
falls is never carried out after the reset.  If ``clk_rx`` carried it out
before the reset and its answer reaches ``pclk`` within 5 ``pclk`` cycles of
the fall, it ends normally.  Otherwise it ends with ``apb_pslverr`` 1, and a
write that ends so may or may not have taken effect.

The 32-entry block ilkn_rx_fifo32
---------------------------------

``ilkn_rx_fifo32`` has every port, register address, rule and reset of
``ilkn_rx`` above. Its commit FIFO holds 32 entries instead of 64, and the
figures that follow from the depth differ:

.. list-table::
   :header-rows: 1

   * - Item
     - ``ilkn_rx``
     - ``ilkn_rx_fifo32``
   * - ``ID`` (0x000)
     - 0x494C_5258 ("ILRX")
     - 0x494C_3332 ("IL32")
   * - ``HW_THRESHOLD`` (0x008) after reset and after ``rst_rx_n``
     - 48
     - 20
   * - ``HW_THRESHOLD`` range in entries
     - 0 to 64
     - 0 to 32
   * - ``FIFO_LEVEL`` (0x00C)
     - bits 8:0, 0 to 256 segments
     - bits 7:0, 0 to 128 segments
   * - free space for admission (rule 6) after a reset
     - 256 segments
     - 128 segments

Software that drives several ports reads ``ID`` first: it tells the two
blocks apart and so gives the depth, the threshold's range and the width
of ``FIFO_LEVEL``. ``HW_THRESHOLD`` keeps bits 6:0 in both blocks, so a
write of 128 gives 0, which holds ``fc_high_water`` at 1. The occupancy
counts a partly allocated entry as a whole one. In ``ilkn_rx_fifo32`` it
never exceeds 32 entries, so a threshold from 33 to 127 keeps
``fc_high_water`` at 0, and at 32 the flag rises only once 125 or more
segments are allocated.

With the smaller FIFO a window of 100%-valid groups with credits free is
absorbed for about 200 ns (232 ns with 7-word bursts) before bursts are
refused under rule 6 and counted in ``OVERFLOW_DROPS``, and at the reset
threshold ``fc_high_water`` rises about 110 ns ahead of the first refusal.
Owed terminators keep no room from admission at either depth, and a burst
is refused for them only once the drain is overdue (rule 6).
Every other rule, latency and reset effect is the same.
