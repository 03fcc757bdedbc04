#!/usr/bin/env python3
"""Reference model of the ilkn_rx receive path: CRC24, packet rules, segments and counters."""

from dataclasses import dataclass, field

CRC_POLY = 0x328B63
CRC_MASK = 0xFFFFFF
WORD_MASK = (1 << 64) - 1

BURST_MAX_WORDS = 32
BURST_MAX_SEGMENTS = 16
CHANNELS = 256

# write backlog of rule 6, in slots, and the link cycles from a slot's cycle to the write step that can take it
BACKLOG_LIMIT = 12
DRAIN_LIMIT = 8
WAIT_LIMIT = 128
WRITE_DELAY = 2

IDLE, OPEN, DISCARDING = 0, 1, 2

EOP_NONE = 0b0000
EOP_ERROR = 0b0001

ERROR_COUNTERS = ("overflow_drops", "protocol_errors", "crc_errors",
                  "oversize_bursts", "discarded_words", "discarded_bursts")
STAT_KINDS = ("packets", "bytes", "crc_errors")


def crc24_update(crc, word):
    """Advance the CRC register by one 64-bit word, most significant bit first."""
    for bit in range(63, -1, -1):
        feedback = ((crc >> 23) ^ (word >> bit)) & 1
        crc = (crc << 1) & CRC_MASK
        if feedback:
            crc ^= CRC_POLY
    return crc


def control_crc(running, word):
    """CRC field of a control word, given the register after the words before it."""
    return ~crc24_update(running, word & ~CRC_MASK & WORD_MASK) & CRC_MASK


def eop_code(valid_bytes):
    """EOP format of a burst whose last word holds valid_bytes (1 to 8)."""
    assert 1 <= valid_bytes <= 8
    return 0b1000 | (valid_bytes & 7)


def is_eop(code):
    return bool(code & 0b1000) or code == EOP_ERROR


def valid_bytes(code):
    """Valid bytes in the last word. The error code 0001 gives no count, and we take the whole word."""
    if code & 0b1000:
        return (code & 7) or 8
    return 8


def burst_control(chan, sop=False, eop=EOP_NONE, bit63=1, spare=0):
    """Burst control word without its CRC. spare fills the ignored fields (56, 55:40, 31:24)."""
    word = (bit63 << 63) | (1 << 62) | (int(sop) << 61) | (eop << 57) | (chan << 32)
    return word | (spare & ((1 << 56) | (0xFFFF << 40) | (0xFF << 24)))


def idle_control(eop=EOP_NONE, bit63=1, spare=0):
    word = (bit63 << 63) | (eop << 57)
    return word | (spare & ((1 << 56) | (0xFFFF << 40) | (0xFF << 24)))


@dataclass(frozen=True)
class Segment:
    chan: int
    sop: int
    eop: int
    err: int
    empty: int
    data: int
    half: int = 0

    def is_terminator(self):
        return self.sop == 0 and self.eop == 1 and self.err == 1 and self.empty == 15 and self.data == 0


def terminator(chan):
    return Segment(chan, 0, 1, 1, 15, 0)


class Link:
    """Builds a word stream with correct CRCs. Corruptions are applied after the CRC is taken."""

    def __init__(self):
        self.crc = CRC_MASK
        self.items = []           # ("word", ctrl, word) or ("gap", cycles)

    def words(self):
        return [item for item in self.items if item[0] == "word"]

    def data(self, word, flip=0):
        word &= WORD_MASK
        self.crc = crc24_update(self.crc, word)
        self.items.append(("word", 0, word ^ flip))

    def control(self, word, flip=0, crc_flip=0):
        """Append a control word. flip changes bits after the CRC is computed, crc_flip changes the CRC field."""
        word = (word & ~CRC_MASK & WORD_MASK) | control_crc(self.crc, word)
        self.crc = CRC_MASK
        self.items.append(("word", 1, (word ^ flip ^ crc_flip) & WORD_MASK))

    def gap(self, cycles):
        """Cycles with rx_valid low. Only allowed on a group boundary."""
        assert len(self.words()) % 8 == 0
        self.items.append(("gap", cycles))

    def core_reset(self):
        """A flush by rst_core_n once egress has drained, on a group boundary. The CRC span runs on across it."""
        assert len(self.words()) % 8 == 0
        self.items.append(("core_reset",))

    def pad(self):
        """Idle control words up to the next group boundary."""
        while len(self.words()) % 8:
            self.control(idle_control())


@dataclass
class Burst:
    chan: int
    sop: int
    words: list = field(default_factory=list)
    extra: int = 0
    code: int = EOP_NONE
    crc_bad: bool = False
    open_cycle: int = 0
    close_cycle: int = 0
    word_cycles: list = field(default_factory=list)
    broken: bool = False

    def segment_cycle(self, index):
        """Cycle that sets segment index aside: the one with the burst's next word, or its closing control word."""
        if 2 * index + 2 < len(self.word_cycles):
            return self.word_cycles[2 * index + 2]
        return self.close_cycle


class Receiver:
    """The block as the link sees it. admit(burst) decides rule 6 for want of room and defaults to admitting.

    Slots are counted per link cycle, the clk_rx edge that samples a group. The FIFO writes the oldest entry's
    slots, at most one entry a cycle, and the write step of cycle n takes what cycles up to n - 2 set aside, so
    the backlog that a group meets is what earlier cycles and its own items ahead of the opening word set aside,
    less what the steps before its cycle wrote.
    """

    def __init__(self, admit=None):
        self.admit = admit or (lambda burst: True)
        self.segments = []
        self.counters = dict.fromkeys(ERROR_COUNTERS, 0)
        self.stats = {kind: [0] * CHANNELS for kind in STAT_KINDS}
        self.cycle = 0
        self.reset_rx()

    # resets
    def reset_rx(self):
        self.crc = CRC_MASK
        self.mode = None          # None, "open" or "bad"
        self.burst = None
        self.broken = None
        self.flush()
        self.counters = dict.fromkeys(ERROR_COUNTERS, 0)
        self.stats = {kind: [0] * CHANNELS for kind in STAT_KINDS}

    def reset_core(self):
        """rst_core_n ends the open burst, so the rest of its words are discarded, and keeps the counters and the
        CRC register. Segments already in the list are taken to have left egress before the reset."""
        self.mode = None
        self.burst = None
        self.broken = None
        self.flush()

    def flush(self):
        self.owed = [False] * CHANNELS
        self.owed_changes = {}    # channel: [(edge, value)] as the drain sees the owed bit
        self.pick = 0             # channel that the drain took last
        self.hold = False         # the drain stays on that channel
        self.wait = 0             # cycles without a drain while a channel owes
        self.yields = set()       # cycles whose opened burst gives way to the drain
        self.drain_done = self.cycle + 1
        self.slots = {}           # cycle: slots set aside in it
        self.written = 0
        self.cycle_done = self.cycle + 1
        self.opens = {}           # cycle: channel of its first burst control word
        self.taken = {}           # cycle: its burst takes slots in either verdict case of the burst before
        self.extra_groups = set()  # cycles with a later burst control word
        self.reserved = set()     # cycles with an admitted burst carried open
        self.last_open = (-10, -1, None)
        self.state = [IDLE] * CHANNELS
        self.started = [False] * CHANNELS
        self.errored = [False] * CHANNELS
        self.poison = [False] * CHANNELS
        self.sop_pending = [False] * CHANNELS
        self.backlog_refusals = 0

    # word stream
    def push(self, ctrl, word):
        if not ctrl:
            self.crc = crc24_update(self.crc, word)
            if self.mode == "open":
                self.burst.word_cycles.append(self.cycle)
                if len(self.burst.words) < BURST_MAX_WORDS:
                    self.burst.words.append(word)
                else:
                    self.burst.extra += 1
            else:
                if self.broken:
                    self.broken.word_cycles.append(self.cycle)
                self.counters["discarded_words"] += 1
            return

        burst_type = bool((word >> 62) & 1)
        opener = burst_type and self.cycle not in self.opens
        if opener:
            self.opens[self.cycle] = (word >> 32) & 0xFF
        good = control_crc(self.crc, word) == word & CRC_MASK
        self.crc = CRC_MASK
        if self.mode == "open":
            self.burst.code = (word >> 57) & 0xF
            self.burst.crc_bad = not good
            self.burst.close_cycle = self.cycle
            self.close(self.burst)
        if self.broken:
            self.broken.close_cycle = self.cycle
            self.broken.code = (word >> 57) & 0xF
            self.broken_slots(self.broken)
            self.broken = None
        self.burst = None
        if not good:
            self.counters["crc_errors"] += 1
            self.poison = [True] * CHANNELS
            self.mode = "bad"
            if opener:
                self.broken = Burst(chan=(word >> 32) & 0xFF, sop=(word >> 61) & 1, open_cycle=self.cycle,
                                    broken=True)
        elif opener:
            self.mode = "open"
            self.burst = Burst(chan=(word >> 32) & 0xFF, sop=(word >> 61) & 1, open_cycle=self.cycle)
        else:
            self.mode = None

        # A later burst control word of the group closes like an idle control word and opens nothing. Its group
        # counts one protocol error, and every channel takes the poison mark after the opener's own effects.
        if burst_type and not opener:
            if self.cycle not in self.extra_groups:
                self.extra_groups.add(self.cycle)
                self.counters["protocol_errors"] += 1
            self.poison = [True] * CHANNELS

    def run(self, items):
        words = 0
        for item in items:
            if item[0] == "word":
                if words % 8 == 0:
                    self.tick()
                self.push(item[1], item[2])
                words += 1
            elif item[0] == "core_reset":
                self.reset_core()
            else:
                for _ in range(item[1]):
                    self.tick()
        return self

    # write backlog
    def tick(self):
        self.cycle += 1
        if self.mode != "open" and self.broken is None:
            self.advance(self.cycle)

    def through(self, cycle):
        return sum(count for at, count in self.slots.items() if at <= cycle)

    def waiting(self, cycle):
        return self.through(cycle) - self.written

    def set_aside(self, cycle, count=1):
        self.slots[cycle] = self.slots.get(cycle, 0) + count

    def owed_seen(self, chan, edge):
        value = False
        for at, change in self.owed_changes.get(chan, []):
            if at <= edge:
                value = change
        return value

    def owe(self, chan, cycle):
        self.owed[chan] = True
        self.owed_changes.setdefault(chan, []).append((cycle + 4, True))

    def take(self, chan, cycle):
        self.owed[chan] = False
        self.owed_changes.setdefault(chan, []).append((cycle + 4, False))

    def drain(self, at, packet=True):
        """The owed terminator of cycle at. The drain walks the channels that it saw owing at the edge before, one a
        cycle, and stays on a channel that waits. It passes over its channel if that channel opens a packet burst in
        this cycle (packet: it opens or continues a packet for either verdict of the burst before) or opened one
        that takes slots in one of the two before. It writes the terminator with at most DRAIN_LIMIT slots waiting,
        in a cycle that opens no packet burst, or in any once WAIT_LIMIT cycles have passed with a terminator owed
        and none written. From then on a burst of another channel is refused for it, whether it writes or the
        backlog holds it. The FIFO is taken to have room."""
        self.drain_done = at + 1
        overdue = self.wait >= WAIT_LIMIT
        if self.hold:
            chan = self.pick
        else:
            owing = [chan for chan in sorted(self.owed_changes) if self.owed_seen(chan, at)]
            if not owing:
                self.wait = 0
                return
            chan = next((chan for chan in owing if chan > self.pick), owing[0])
        self.pick = chan
        self.hold = False
        self.wait = min(self.wait + 1, WAIT_LIMIT)
        if not self.owed_seen(chan, at + 1):
            return
        if any(self.opens.get(cycle) == chan and self.taken.get(cycle) for cycle in (at - 1, at - 2)):
            return
        opening = at in self.opens
        own = self.opens.get(at) == chan
        if own and packet:
            return
        if opening and overdue and not own:
            self.yields.add(at)
        if self.waiting(at) > DRAIN_LIMIT or (opening and packet and not overdue):
            self.hold = True
            return
        self.segments.append(terminator(chan))
        self.owed[chan] = False
        self.owed_changes[chan].append((at + 2, False))
        self.set_aside(at)
        self.wait = 0

    def advance(self, cycle):
        while self.cycle_done < cycle:
            at = self.cycle_done
            if at >= self.drain_done:
                self.drain(at)
            ready = self.through(at - WRITE_DELAY)
            if ready > self.written:
                self.written = min(ready, (self.written // 4 + 1) * 4)
            self.cycle_done += 1

    def opening(self, burst, other):
        """Cycles up to that of an opening word, and the drain of that cycle, which rules before its burst and
        learns whether that burst opens or continues a packet (other holds the case that the burst before on its
        channel failed its CRC)."""
        self.advance(burst.open_cycle)
        if burst.open_cycle >= self.drain_done:
            packet = burst.sop or self.state[burst.chan] == OPEN or bool(other and other[0] == OPEN)
            self.drain(burst.open_cycle, packet)

    def backlog_refuses(self, burst):
        return self.waiting(burst.open_cycle) > BACKLOG_LIMIT

    def void_segments(self, burst, last):
        """Slots written not valid for a burst taken at its opening that writes nothing: its segments set aside up
        to cycle last, and the one held there."""
        self.reserved.update(range(burst.open_cycle + 1, burst.close_cycle))
        count = (min(len(burst.word_cycles), BURST_MAX_WORDS) + 1) // 2
        for index in range(count):
            at = burst.segment_cycle(index)
            if at > last and burst.word_cycles[2 * index] > last:
                break
            self.advance(at)
            self.set_aside(at)
            if at > last:
                break

    def broken_slots(self, burst):
        """A burst control word with a bad CRC changes nothing, but takes the slots it would take until its verdict,
        and the terminator of rules 11 and 12 at its close. Right after a burst of the same channel these include the
        slots it would take if that burst had failed."""
        chan = burst.chan
        eop = is_eop(burst.code)
        cycle, last_chan, before = self.last_open
        same = before if cycle == burst.open_cycle - 1 and last_chan == chan else None
        self.opening(burst, same)
        needs = (burst.sop and self.state[chan] != IDLE and self.started[chan]) or self.owed[chan]
        opens = burst.sop or self.state[chan] == OPEN
        yielded = burst.open_cycle in self.yields
        taken = opens and not yielded and not (needs and self.backlog_refuses(burst))
        empty_end = eop and not burst.sop and not burst.word_cycles
        cut = eop and len(burst.word_cycles) > BURST_MAX_WORDS
        cycle, last_chan, before = self.last_open
        other_needs = other_taken = other_empty_end = False
        if cycle == burst.open_cycle - 1 and last_chan == chan:
            state, started, owed = before
            other_needs = (burst.sop and state != IDLE and started) or owed
            other_taken = (burst.sop or state == OPEN) and not yielded \
                and not (other_needs and self.backlog_refuses(burst))
            other_empty_end = other_taken and empty_end and started and burst.close_cycle == burst.open_cycle
        # the other case for a burst opened in the next cycle on this channel: this burst genuine
        if taken:
            other = (IDLE if eop else OPEN,
                     not eop and (bool(burst.word_cycles) or (not burst.sop and self.started[chan])), False)
        elif opens:
            other = (IDLE if eop else DISCARDING, False,
                     self.owed[chan] or (needs if burst.sop else self.started[chan]))
        else:
            state = IDLE if self.state[chan] == DISCARDING and eop else self.state[chan]
            other = (state, self.started[chan], self.owed[chan])
        self.last_open = (burst.open_cycle, chan, other)
        self.taken[burst.open_cycle] = taken or other_taken
        if (taken and needs) or (other_taken and other_needs):
            self.set_aside(burst.open_cycle)
        if taken:
            self.void_segments(burst, burst.open_cycle + 2)
        elif other_taken:
            self.void_segments(burst, burst.open_cycle + 1)
        if (taken and (cut or (empty_end and self.started[chan]))) or other_empty_end:
            self.advance(burst.close_cycle)
            self.set_aside(burst.close_cycle)

    # packet rules
    # A dropped burst counts neither a CRC error on its channel nor its words beyond BurstMax. The specification
    # leaves both open, and the testbench accepts either.
    def close(self, burst):
        chan = burst.chan
        eop = is_eop(burst.code)
        oversize = burst.extra > 0
        poisoned = False

        # slots for the case that the burst opened in the cycle before on this channel had failed its CRC
        cycle, last_chan, before = self.last_open
        other = before if cycle == burst.open_cycle - 1 and last_chan == chan else None
        self.opening(burst, other)
        yielded = burst.open_cycle in self.yields
        self.last_open = (burst.open_cycle, chan, (self.state[chan], self.started[chan], self.owed[chan]))
        shadow = False
        if other:
            state, started, owed = other
            other_needs = (burst.sop and state != IDLE and started) or owed
            other_admitted = (burst.sop or state == OPEN) and not yielded \
                and not (other_needs and self.backlog_refuses(burst))
            needs = (self.state[chan] != IDLE and self.started[chan]) if burst.sop else False
            needs = needs or self.owed[chan]
            admitted = (burst.sop or self.state[chan] == OPEN) and not yielded \
                and not (needs and self.backlog_refuses(burst))
            if other_admitted and other_needs and not (admitted and needs):
                self.set_aside(burst.open_cycle)
            shadow = other_admitted and not admitted
            self.taken[burst.open_cycle] = other_admitted
            # one terminator slot in the opening group for either case, so also the other case's rule 12
            empty_end = burst.close_cycle == burst.open_cycle and not burst.word_cycles and eop
            if empty_end and other_admitted and not burst.sop and started and not other_needs \
                    and not (admitted and (needs or self.started[chan])):
                self.set_aside(burst.open_cycle)

        refused = False
        if burst.sop:
            needs = (self.state[chan] != IDLE and self.started[chan]) or self.owed[chan]
            if self.state[chan] != IDLE:
                self.counters["protocol_errors"] += 1
            refused = yielded
            if needs:
                if not refused and self.backlog_refuses(burst):
                    refused = True
                    self.backlog_refusals += 1
                if refused:
                    if not self.owed[chan]:
                        self.owe(chan, burst.open_cycle)
                else:
                    self.segments.append(terminator(chan))
                    self.set_aside(burst.open_cycle)
                    if self.owed[chan]:
                        self.take(chan, burst.open_cycle)
            self.state[chan] = OPEN
            self.started[chan] = False
            self.errored[chan] = False
            self.poison[chan] = False
            self.sop_pending[chan] = True
        elif self.state[chan] == IDLE:
            self.counters["protocol_errors"] += 1
            if shadow:
                self.void_segments(burst, burst.open_cycle + 1)
            return
        elif self.state[chan] == DISCARDING:
            self.counters["discarded_bursts"] += 1
            if eop:
                self.state[chan] = IDLE
            if shadow:
                self.void_segments(burst, burst.open_cycle + 1)
            return
        elif self.poison[chan]:
            poisoned = True
            self.poison[chan] = False
        if not burst.sop:
            refused = yielded

        if refused or not self.admit(burst):
            self.counters["overflow_drops"] += 1
            if self.started[chan] and not self.owed[chan]:
                self.owe(chan, burst.open_cycle)
            self.started[chan] = False
            self.sop_pending[chan] = False
            self.state[chan] = IDLE if eop else DISCARDING
            if shadow:
                self.void_segments(burst, burst.open_cycle + 1)
            return

        self.taken[burst.open_cycle] = True
        if oversize:
            self.counters["oversize_bursts"] += 1
            self.counters["discarded_words"] += burst.extra
        burst_error = burst.crc_bad or oversize or poisoned
        if burst_error or (eop and burst.code == EOP_ERROR):
            self.errored[chan] = True
        if burst.crc_bad:
            self.stats["crc_errors"][chan] += 1
        self.reserved.update(range(burst.open_cycle + 1, burst.close_cycle))

        words = burst.words
        if not words:
            if eop:
                if self.started[chan]:
                    self.advance(burst.close_cycle)
                    self.segments.append(terminator(chan))
                    self.set_aside(burst.close_cycle)
                    self.counters["protocol_errors"] += 1
                self.sop_pending[chan] = False
                self.state[chan] = IDLE
            return

        count = (len(words) + 1) // 2
        segment_eop = eop and not oversize
        for index in range(count):
            pair = words[2 * index:2 * index + 2]
            last = index == count - 1
            empty = 0
            if last:
                empty = (2 - len(pair)) * 8
                if segment_eop:
                    empty += 8 - valid_bytes(burst.code)
            error = last and (burst_error or (segment_eop and self.errored[chan]))
            data = pair[0] | (pair[1] << 64 if len(pair) == 2 else 0)
            at = burst.segment_cycle(index)
            self.advance(at)
            self.segments.append(Segment(chan, int(self.sop_pending[chan] and index == 0), int(segment_eop and last),
                                         int(error), empty, data, int(len(pair) == 1)))
            self.stats["bytes"][chan] += 16 - empty
            self.set_aside(at)
        self.started[chan] = True
        self.sop_pending[chan] = False
        if segment_eop:
            self.stats["packets"][chan] += 1
        if eop:
            if oversize:
                self.advance(burst.close_cycle)
                self.segments.append(terminator(chan))
                self.set_aside(burst.close_cycle)
            self.state[chan] = IDLE


def idle_crc_example():
    """The idle control word with every field zero, alone after another control word."""
    return control_crc(CRC_MASK, 0)


def self_test():
    link = Link()
    link.control(burst_control(3, sop=True))
    for index in range(5):
        link.data(0x0102030405060708 * (index + 1))
    link.control(idle_control(eop_code(3)))
    link.pad()
    model = Receiver().run(link.items)
    assert model.counters == dict.fromkeys(ERROR_COUNTERS, 0), model.counters
    assert len(model.segments) == 3
    assert model.segments[0].sop == 1 and model.segments[-1].eop == 1
    assert model.segments[-1].empty == 8 + 5
    assert model.stats["bytes"][3] == 35 and model.stats["packets"][3] == 1

    bad = Link()
    bad.control(burst_control(3, sop=True))
    bad.data(1)
    bad.control(idle_control(eop_code(8)), crc_flip=1)
    model = Receiver().run(bad.items)
    assert model.counters["crc_errors"] == 1 and model.segments[-1].err == 1
    # rule 6 write backlog: groups that each write a rule-1 terminator and four segments. From an empty FIFO the
    # backlog at the opening words runs 0, 5, 10, 11, 12, ..., so the sixth burst of a train meets 13 waiting slots
    # and is refused, and its terminator (channel 165) follows the last burst.
    for groups, refusals in ((5, 0), (6, 1)):
        train = Link()
        for chan in range(160, 168):
            train.control(burst_control(chan, sop=True))
            for index in range(7):
                train.data(chan * 8 + index)
        train.control(idle_control())
        train.pad()
        train.gap(40)
        for index in range(groups):
            train.control(burst_control(160 + index % 8, sop=True))
            for word in range(7):
                train.data(index * 8 + word)
        train.control(idle_control())
        train.pad()
        train.gap(20)
        model = Receiver().run(train.items)
        assert model.counters["overflow_drops"] == refusals, (groups, model.counters)
        assert model.backlog_refusals == refusals, groups
        if refusals:
            assert model.segments[-1] == terminator(165), model.segments[-1]
    # A train of ten, then a burst on channel 170 whose data groups each follow an empty cycle. The tenth burst (161)
    # meets 12 waiting slots and is admitted with its rule-1 terminator. Every group up to that of 170 opens a packet
    # burst, so the drain waits on 165 and refuses nothing, and 170 is admitted. The terminator of 165 is written in
    # the second empty cycle, once no more than 8 slots wait, seven segments into the burst of 170.
    train = Link()
    for chan in range(160, 168):
        train.control(burst_control(chan, sop=True))
        for index in range(7):
            train.data(chan * 8 + index)
    train.control(idle_control())
    train.pad()
    train.gap(40)
    for index in range(10):
        train.control(burst_control(160 + index % 8, sop=True))
        for word in range(7):
            train.data(index * 8 + word)
    train.control(burst_control(170, sop=True))
    for word in range(7):
        train.data(0x1700 + word)
    for step in range(3):
        train.gap(1)
        for word in range(8):
            train.data(0x1710 + 8 * step + word)
    train.control(idle_control(eop_code(8)))
    train.pad()
    train.gap(20)
    model = Receiver().run(train.items)
    segments = model.segments
    first = next(index for index, segment in enumerate(segments) if segment.chan == 170)
    assert segments[first - 5] == terminator(161) and segments[first].sop == 1, segments[first - 5:first + 1]
    assert segments.index(terminator(165)) - first == 7, segments[first:]
    assert model.counters["overflow_drops"] == 1 and model.backlog_refusals == 1, model.counters

    # From an aligned FIFO, a train of seven refuses channel 165, and channel 170 follows with one empty cycle, two
    # groups of data and one more empty cycle. The backlog stands at 9 for two cycles and at 8 in the third, so the
    # terminator of 165 lands eleven segments into the burst of 170 (after the seventh with a drain limit of 9).
    train = Link()
    for chan in range(160, 168):
        train.control(burst_control(chan, sop=True))
        for index in range(7):
            train.data(chan * 8 + index)
    train.control(idle_control())
    train.pad()
    train.gap(40)
    for index in range(7):
        train.control(burst_control(160 + index % 8, sop=True))
        for word in range(7):
            train.data(index * 8 + word)
    train.control(burst_control(170, sop=True))
    for word in range(7):
        train.data(0x1700 + word)
    train.gap(1)
    for word in range(16):
        train.data(0x1710 + word)
    train.gap(1)
    train.control(idle_control(eop_code(8)))
    train.pad()
    train.gap(20)
    segments = Receiver().run(train.items).segments
    first = next(index for index, segment in enumerate(segments) if segment.chan == 170)
    drained = [index for index, segment in enumerate(segments) if segment == terminator(165)][-1]
    assert drained - first == 11, (first, drained)

    # A rule-1 SOP burst on channel 220, closed with EOP early in the next group, where a burst control word with a
    # bad CRC opens 220 again. Had the first burst failed, that word would need a rule-1 terminator, so its cycle
    # sets one aside (written not valid) besides the first burst's last segment.
    link = Link()
    link.control(burst_control(220, sop=True))
    for index in range(7):
        link.data(index)
    link.control(idle_control())
    link.pad()
    link.gap(40)
    link.control(burst_control(220, sop=True))
    for index in range(7):
        link.data(0x100 + index)
    link.control(idle_control(eop_code(8)))
    link.control(idle_control())
    link.control(burst_control(220, sop=True), crc_flip=1)
    link.control(idle_control(eop_code(8)))
    link.pad()
    link.gap(20)
    model = Receiver().run(link.items)
    bad_cycle = max(model.opens)
    assert model.slots.get(bad_cycle) == 2, model.slots

    # A burst control word with a bad CRC on a packet with segments, empty or over BurstMax, also sets aside the
    # terminator of rule 12 or 11 (written not valid) when it is closed with EOP.
    for words in (0, 36):
        totals = []
        for code in (eop_code(8), EOP_NONE):
            link = Link()
            link.control(burst_control(24, sop=True))
            for index in range(7):
                link.data(index)
            link.control(idle_control())
            link.pad()
            link.gap(40)
            link.control(burst_control(24), crc_flip=1)
            for index in range(words):
                link.data(index)
            link.control(idle_control(code))
            link.pad()
            link.gap(20)
            totals.append(sum(Receiver().run(link.items).slots.values()))
        assert totals[0] == totals[1] + 1, (words, totals)

    # A later burst control word of a group opens nothing. The SOP of channel 20 after the dropped burst of channel
    # 30 counts one protocol error and poisons the open packet of 20, so its EOP segment carries the error.
    link = Link()
    link.control(burst_control(20, sop=True))
    for index in range(7):
        link.data(index)
    for _ in range(8):
        link.control(idle_control())
    link.control(burst_control(30))
    for index in range(3):
        link.data(index)
    link.control(burst_control(20, sop=True))
    for index in range(3):
        link.data(index)
    link.control(burst_control(20, eop=eop_code(8)))
    for index in range(7):
        link.data(index)
    link.control(idle_control(eop_code(8)))
    link.pad()
    model = Receiver().run(link.items)
    assert model.counters["protocol_errors"] == 2 and model.counters["discarded_words"] == 3, model.counters
    assert [segment.sop for segment in model.segments] == [1, 0, 0, 0, 0, 0, 0, 0], model.segments
    assert model.segments[-1].eop == 1 and model.segments[-1].err == 1, model.segments[-1]

    # A mid-packet SOP on channel 100 closed empty by the next word, a burst without SOP of 100 in the next cycle,
    # and an idle control word with EOP right after it. Had the SOP failed its CRC, that empty burst would end the
    # started packet (rule 12), so its group sets a terminator slot aside, written not valid: four segments, the
    # rule-1 terminator and that slot.
    link = Link()
    link.control(burst_control(100, sop=True))
    for index in range(7):
        link.data(index)
    for _ in range(8):
        link.control(idle_control())
    for index in range(7):
        link.data(index)
    link.control(burst_control(100, sop=True))
    link.control(burst_control(100))
    link.control(idle_control(eop_code(8)))
    link.pad()
    link.gap(20)
    model = Receiver().run(link.items)
    assert sum(model.slots.values()) == 6, model.slots

    # rst_core_n inside a burst ends it. The rest of its words are discarded, and the burst without SOP after them
    # finds its channel idle.
    link = Link()
    link.control(burst_control(60, sop=True))
    for index in range(7):
        link.data(index)
    link.core_reset()
    for index in range(3):
        link.data(index)
    link.control(burst_control(60, eop=eop_code(8)))
    link.data(1)
    link.control(idle_control())
    link.pad()
    model = Receiver().run(link.items)
    assert model.segments == [], model.segments
    assert model.counters["discarded_words"] == 3 and model.counters["protocol_errors"] == 1, model.counters
    print(f"idle control word CRC example: 0x{idle_crc_example():06X}")


if __name__ == "__main__":
    self_test()
