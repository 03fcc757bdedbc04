#!/usr/bin/env python3
"""Reference model of the ilkn_rx receive path: CRC24, packet rules, segments and counters."""

from dataclasses import dataclass, field

CRC_POLY = 0x328B63
CRC_MASK = 0xFFFFFF
WORD_MASK = (1 << 64) - 1

BURST_MAX_WORDS = 32
BURST_MAX_SEGMENTS = 16
CHANNELS = 256

# write backlog of rule 6, in slots, and the cycles from a slot's allocation to its FIFO write
BACKLOG_LIMIT = 16
DRAIN_LIMIT = 8
BACKLOG_BAND = 2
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
    pair_cycles: list = field(default_factory=list)


class BacklogBand(Exception):
    """A terminator burst met a write backlog within the band around the limit, where either ruling is allowed."""


class Receiver:
    """The block as the link sees it. admit(burst) decides rule 6 and defaults to admitting every burst."""

    def __init__(self, admit=None):
        self.admit = admit or (lambda burst: True)
        self.segments = []
        self.counters = dict.fromkeys(ERROR_COUNTERS, 0)
        self.stats = {kind: [0] * CHANNELS for kind in STAT_KINDS}
        self.reset_rx()

    # resets
    def reset_rx(self):
        self.crc = CRC_MASK
        self.mode = None          # None, "open" or "bad"
        self.burst = None
        self.flush()
        self.counters = dict.fromkeys(ERROR_COUNTERS, 0)
        self.stats = {kind: [0] * CHANNELS for kind in STAT_KINDS}

    def flush(self):
        self.owed = [False] * CHANNELS
        self.slots = {}           # cycle: slots set aside in it
        self.written = 0
        self.cycle_done = self.cycle = getattr(self, "cycle", 0)
        self.last_open = -1
        self.state = [IDLE] * CHANNELS
        self.started = [False] * CHANNELS
        self.errored = [False] * CHANNELS
        self.poison = [False] * CHANNELS
        self.sop_pending = [False] * CHANNELS

    # word stream
    def push(self, ctrl, word):
        if not ctrl:
            self.crc = crc24_update(self.crc, word)
            if self.mode == "open":
                if len(self.burst.words) < BURST_MAX_WORDS:
                    self.burst.words.append(word)
                    if len(self.burst.words) % 2 == 0:
                        self.burst.pair_cycles.append(self.cycle)
                else:
                    self.burst.extra += 1
            else:
                self.counters["discarded_words"] += 1
            return

        good = control_crc(self.crc, word) == word & CRC_MASK
        self.crc = CRC_MASK
        if self.mode == "open":
            self.burst.code = (word >> 57) & 0xF
            self.burst.crc_bad = not good
            self.burst.close_cycle = self.cycle
            self.close(self.burst)
        self.burst = None
        if not good:
            self.counters["crc_errors"] += 1
            self.poison = [True] * CHANNELS
            self.mode = "bad"
        elif (word >> 62) & 1:
            self.mode = "open"
            self.burst = Burst(chan=(word >> 32) & 0xFF, sop=(word >> 61) & 1, open_cycle=self.cycle)
        else:
            self.mode = None

    def run(self, items):
        words = 0
        for item in items:
            if item[0] == "word":
                if words % 8 == 0:
                    self.tick()
                self.push(item[1], item[2])
                words += 1
            else:
                for _ in range(item[1]):
                    self.tick()
        return self

    # write backlog
    def tick(self):
        self.cycle += 1
        if self.mode != "open":
            self.advance(self.cycle)

    def through(self, cycle):
        return sum(count for at, count in self.slots.items() if at <= cycle)

    def waiting(self, cycle):
        return self.through(cycle) - self.written

    def set_aside(self, cycle, count=1):
        self.slots[cycle] = self.slots.get(cycle, 0) + count

    def advance(self, cycle):
        while self.cycle_done < cycle:
            at = self.cycle_done
            if at != self.last_open and any(self.owed):
                chan = self.owed.index(True)
                if self.waiting(at) < DRAIN_LIMIT - BACKLOG_BAND:
                    self.segments.append(terminator(chan))
                    self.owed[chan] = False
                    self.set_aside(at)
                elif self.waiting(at) <= DRAIN_LIMIT + BACKLOG_BAND:
                    raise BacklogBand(f"owed terminator of channel {chan} near the drain limit")
            ready = self.through(at - WRITE_DELAY)
            if ready > self.written:
                self.written = min(ready, (self.written // 4 + 1) * 4)
            self.cycle_done += 1

    # packet rules
    # A dropped burst counts neither a CRC error on its channel nor its words beyond BurstMax. The specification
    # leaves both open, and the testbench accepts either.
    def close(self, burst):
        chan = burst.chan
        eop = is_eop(burst.code)
        oversize = burst.extra > 0
        poisoned = False

        self.advance(burst.open_cycle)
        self.last_open = burst.open_cycle
        refused = False
        if burst.sop:
            needs = (self.state[chan] != IDLE and self.started[chan]) or self.owed[chan]
            if self.state[chan] != IDLE:
                self.counters["protocol_errors"] += 1
            if needs:
                waiting = self.waiting(burst.open_cycle)
                if abs(waiting - BACKLOG_LIMIT) <= BACKLOG_BAND:
                    raise BacklogBand(f"{waiting} slots ahead of the SOP of channel {chan}")
                refused = waiting > BACKLOG_LIMIT
                if refused:
                    self.owed[chan] = True
                else:
                    self.segments.append(terminator(chan))
                    self.set_aside(burst.open_cycle)
                    self.owed[chan] = False
            self.state[chan] = OPEN
            self.started[chan] = False
            self.errored[chan] = False
            self.poison[chan] = False
            self.sop_pending[chan] = True
        elif self.state[chan] == IDLE:
            self.counters["protocol_errors"] += 1
            return
        elif self.state[chan] == DISCARDING:
            self.counters["discarded_bursts"] += 1
            if eop:
                self.state[chan] = IDLE
            return
        elif self.poison[chan]:
            poisoned = True
            self.poison[chan] = False

        if refused or not self.admit(burst):
            self.counters["overflow_drops"] += 1
            if self.started[chan]:
                self.segments.append(terminator(chan))
                self.started[chan] = False
            self.sop_pending[chan] = False
            self.state[chan] = IDLE if eop else DISCARDING
            return

        if oversize:
            self.counters["oversize_bursts"] += 1
            self.counters["discarded_words"] += burst.extra
        burst_error = burst.crc_bad or oversize or poisoned
        if burst_error or (eop and burst.code == EOP_ERROR):
            self.errored[chan] = True
        if burst.crc_bad:
            self.stats["crc_errors"][chan] += 1

        words = burst.words
        if not words:
            if eop:
                if self.started[chan]:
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
            self.segments.append(Segment(chan, int(self.sop_pending[chan] and index == 0), int(segment_eop and last),
                                         int(error), empty, data, int(len(pair) == 1)))
            self.stats["bytes"][chan] += 16 - empty
            self.set_aside(burst.pair_cycles[index] if len(pair) == 2 else burst.close_cycle)
        self.started[chan] = True
        self.sop_pending[chan] = False
        if segment_eop:
            self.stats["packets"][chan] += 1
        if eop:
            if oversize:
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
    # rule 6 write backlog: groups that each write a rule-1 terminator and four segments
    for groups, band in ((3, False), (8, True)):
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
        try:
            model = Receiver().run(train.items)
        except BacklogBand:
            assert band, groups
        else:
            assert not band and model.counters["overflow_drops"] == 0, groups
    print(f"idle control word CRC example: 0x{idle_crc_example():06X}")


if __name__ == "__main__":
    self_test()
