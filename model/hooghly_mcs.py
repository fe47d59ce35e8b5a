#!/usr/bin/env python3
"""Reference model of Hooghly-MCS at the transaction level, and the generator of
the directed vector files in tests/cases."""

import argparse
import random
import sys
from dataclasses import dataclass, field
from pathlib import Path

QUEUE_DEPTH_MIN = 16
QUEUE_DEPTH_MAX = 48
SLOTS = 64
TAG_BITS = 10
BEATS_PER_LINE = 2
WRITE_SEQUENCE_MODULUS = 128
GUARD_CYCLES = 256
ID_VALUE = 0x484D4353

MCLK_PS = 833
FCLK_PS = 714

INITIAL = 0xFFFF


# address mapping

@dataclass(frozen=True)
class LineAddress:
    row: int
    rank: int
    bank: int
    bank_group: int
    column: int

    @property
    def line(self):
        return (self.row << 12) | (self.rank << 11) | (self.bank << 9) | (self.bank_group << 6) | self.column

    @property
    def bank_index(self):
        return (self.rank << 5) | (self.bank_group << 2) | self.bank

    def address(self, low=0, high=0):
        return (high << 34) | (self.line << 6) | low


def line_address(address):
    line = (address >> 6) & ((1 << 28) - 1)
    return LineAddress(row=line >> 12, rank=(line >> 11) & 1, bank=(line >> 9) & 3,
                       bank_group=(line >> 6) & 7, column=line & 63)


def line_of(address):
    return line_address(address).line


# settings and register map

@dataclass(frozen=True)
class Register:
    name: str
    offset: int
    width: int
    reset: object


REGISTERS = [
    Register("T_RCD", 0x010, 8, 20),
    Register("T_RP", 0x014, 8, 20),
    Register("T_RAS", 0x018, 8, 39),
    Register("T_RC", 0x01C, 8, 59),
    Register("T_RRD_S", 0x020, 8, 4),
    Register("T_RRD_L", 0x024, 8, 6),
    Register("T_FAW", 0x028, 8, 16),
    Register("T_CCD_S", 0x02C, 8, 4),
    Register("T_CCD_L", 0x030, 8, 6),
    Register("T_WTR_S", 0x034, 8, 26),
    Register("T_WTR_L", 0x038, 8, 35),
    Register("T_RTW", 0x03C, 8, 8),
    Register("T_WR", 0x040, 8, 59),
    Register("T_RTP", 0x044, 8, 9),
    Register("T_RANK", 0x048, 8, 6),
    Register("T_RDDATA_EN", 0x04C, 8, 18),
    Register("T_WRDATA_EN", 0x050, 8, 17),
    Register("T_REFI", 0x054, 16, 4680),
    Register("T_RFC", 0x058, 16, 354),
    Register("WRITE_HIGH", 0x080, 8, lambda depth: depth * 3 // 4),
    Register("WRITE_LOW", 0x084, 8, lambda depth: depth // 4),
    Register("DRAIN_WRITES", 0x088, 8, 32),
    Register("DRAIN_READ_AGE", 0x08C, 16, 512),
    Register("STARVE_AGE", 0x090, 16, 1024),
    Register("KEEP_OPEN_THRESHOLD", 0x094, 8, 2),
    Register("SPECULATIVE_ENABLE", 0x098, 1, 1),
]
CTRL_OFFSET = 0x000
ID_OFFSET = 0x004
BY_OFFSET = {register.offset: register for register in REGISTERS}


def check_queue_depth(depth):
    if not QUEUE_DEPTH_MIN <= depth <= QUEUE_DEPTH_MAX:
        raise ValueError(f"QUEUE_DEPTH {depth} outside {QUEUE_DEPTH_MIN} to {QUEUE_DEPTH_MAX}")


def settings_reset(depth):
    check_queue_depth(depth)
    return {r.name.lower(): (r.reset(depth) if callable(r.reset) else r.reset) for r in REGISTERS}


def guard_covers(settings):
    """The guard after a traffic reset must outlast a write burst and a read's data."""
    return (settings["t_wrdata_en"] + 4 + settings["t_wr"] < GUARD_CYCLES
            and settings["t_rddata_en"] + 32 + 4 < GUARD_CYCLES)


class RegisterFile:
    """APB view of the settings, with the mclk copies loaded by CTRL.APPLY."""

    def __init__(self, depth):
        self.depth = depth
        self.values = settings_reset(depth)
        self.copies = dict(self.values)
        self.apply_pending = False
        self.in_reset = False

    def write(self, offset, data, strobe=0xF):
        """Returns (completed, pslverr)."""
        if self.in_reset:
            return False, 0
        if offset == CTRL_OFFSET:
            if strobe & 1 and data & 1:
                self.apply_pending = True
            return True, 0
        if offset == ID_OFFSET:
            return True, 0
        register = BY_OFFSET.get(offset)
        if register is None:
            return True, 1
        old = self.values[register.name.lower()]
        mask = sum(0xFF << (8 * byte) for byte in range(4) if strobe >> byte & 1)
        value = ((old & ~mask) | (data & mask)) & ((1 << register.width) - 1)
        self.values[register.name.lower()] = value
        return True, 0

    def read(self, offset):
        """Returns (completed, prdata, pslverr)."""
        if self.in_reset:
            return False, 0, 0
        if offset == CTRL_OFFSET:
            return True, int(self.apply_pending), 0
        if offset == ID_OFFSET:
            return True, ID_VALUE, 0
        register = BY_OFFSET.get(offset)
        if register is None:
            return True, 0, 1
        return True, self.values[register.name.lower()], 0

    def finish_apply(self):
        if self.apply_pending:
            self.copies = dict(self.values)
            self.apply_pending = False

    def reset(self, domain):
        if domain == "pclk":
            self.values = settings_reset(self.depth)
            self.apply_pending = False
        elif domain == "mclk":
            self.copies = settings_reset(self.depth)


# credits

class CreditLink:
    """Credit counts of both ends of the mesh link, with the rules that bound them."""

    def __init__(self, depth, mesh_return_buffers=2):
        check_queue_depth(depth)
        self.depth = depth
        self.mesh_return_buffers = mesh_return_buffers
        self.link_up = False
        self.traffic_reset()

    def traffic_reset(self):
        self.link_up = False
        self.read_credits = 0
        self.write_credits = 0
        self.data_credits = 0
        self.return_credits = 0
        self.reads_queued = 0
        self.writes_held = 0
        self.beats_owed = 0

    def raise_link(self):
        """Credits returned after mesh_link_up rises, one pulse per cycle each."""
        self.link_up = True
        self.read_credits = self.depth
        self.write_credits = self.depth
        self.return_credits = self.mesh_return_buffers
        return {"read": self.depth, "write": self.depth, "data": 0}

    def _require(self, condition, what):
        if not condition:
            raise AssertionError(what)

    def send_read(self):
        self._require(self.link_up and self.read_credits > 0, "read sent without a read credit")
        self.read_credits -= 1
        self.reads_queued += 1

    def send_write(self):
        self._require(self.link_up and self.write_credits > 0, "write sent without a write credit")
        self._require(self.writes_held < SLOTS, "write accepted with no free slot")
        self.write_credits -= 1
        self.writes_held += 1
        self.beats_owed += BEATS_PER_LINE
        self.data_credits += BEATS_PER_LINE

    def send_beat(self):
        self._require(self.data_credits > 0 and self.beats_owed > 0, "data beat without a data credit")
        self.data_credits -= 1
        self.beats_owed -= 1

    def read_entry_freed(self):
        self._require(self.reads_queued > 0, "read credit with no read queued")
        self.reads_queued -= 1
        self.read_credits += 1

    def slot_released(self):
        self._require(self.writes_held > 0, "write credit with no slot held")
        self.writes_held -= 1
        self.write_credits += 1

    def return_beat(self):
        self._require(self.return_credits > 0, "read return beat without a return credit")
        self.return_credits -= 1

    def mesh_frees_beat(self):
        self.return_credits += 1
        self._require(self.return_credits <= self.mesh_return_buffers, "return credit beyond the mesh buffers")

    def conserved(self):
        return (self.read_credits + self.reads_queued == self.depth
                and self.write_credits + self.writes_held == self.depth
                and self.data_credits <= self.beats_owed)


# write data complete

def count_passed(sequence, lines_complete):
    """A write entry's line is complete once lines_complete has passed its sequence
    number. The comparison holds only while the count is within 64 lines of the
    entry, and younger writes can pass a waiting write by more, so the entry keeps
    the result from the first cycle it is true."""
    distance = (lines_complete - sequence) % WRITE_SEQUENCE_MODULUS
    return 1 <= distance <= WRITE_SEQUENCE_MODULUS // 2


# same-line ordering and resets

@dataclass
class LineState:
    settled: set = field(default_factory=lambda: {INITIAL})
    unknown: bool = False
    pending: list = field(default_factory=list)


class OrderingModel:
    """Requests to one line take effect in mesh order; a read returns the data
    of the last earlier write to its line, or the DRAM's content."""

    def __init__(self, oldest_match=False):
        self.lines = {}
        self.reads_outstanding = {}
        self.oldest_match = oldest_match

    def _line(self, line):
        return self.lines.setdefault(line, LineState())

    def write(self, address, tag):
        line = line_of(address)
        self._line(line).pending.append(tag)

    def read(self, address, tag):
        """Returns the set of tags the read may return (INITIAL for the old content),
        or None when a reset left the line's content undefined."""
        line = line_of(address)
        state = self._line(line)
        if state.pending:
            expect = {state.pending[0 if self.oldest_match else -1]}
        elif state.unknown:
            expect = None
        else:
            expect = set(state.settled)
        self.reads_outstanding[tag] = expect
        return expect

    def read_returned(self, tag):
        return self.reads_outstanding.pop(tag)

    def reset(self, domain):
        """What a reset of one domain alone does to the requests accepted before it."""
        if domain == "pclk":
            return
        if domain not in ("mclk", "fclk"):
            raise ValueError(domain)
        # traffic reset: a request not yet granted gives no DFI command and no read
        # return after it, so any prefix of each line's pending writes may have been
        # written; an mclk reset also clears the DFI write-data pipeline, so a burst
        # in flight may be cut and the line's content is then undefined
        self.reads_outstanding.clear()
        for state in self.lines.values():
            if not state.pending:
                continue
            if domain == "mclk":
                state.unknown = True
            else:
                state.settled |= set(state.pending)
            state.pending = []

    def possible_content(self, address):
        state = self._line(line_of(address))
        if state.pending:
            return {state.pending[-1]}
        return None if state.unknown else set(state.settled)


# directed vectors

KIND_READ = 0x0
KIND_WRITE = 0x1
KIND_END = 0xF

READ_HOLD_FCLK = 256
READS_OUTSTANDING_MAX = 64
REQUESTS_MAX = 400


@dataclass
class Vector:
    gap: int
    kind: int
    address: int
    tag: int
    data_delay: int = 0
    expect: int = 0

    def word(self):
        for name, value, bits in (("gap", self.gap, 16), ("address", self.address, 48), ("tag", self.tag, TAG_BITS),
                                  ("data_delay", self.data_delay, 16), ("expect", self.expect, 16)):
            if not 0 <= value < (1 << bits):
                raise ValueError(f"{name} {value} does not fit {bits} bits")
        return ((self.gap << 112) | (self.kind << 108) | (self.address << 60) | (self.tag << 32)
                | (self.data_delay << 16) | self.expect)

    @staticmethod
    def from_word(word):
        return Vector(gap=word >> 112, kind=(word >> 108) & 0xF, address=(word >> 60) & ((1 << 48) - 1),
                      tag=(word >> 32) & 0xFFFF, data_delay=(word >> 16) & 0xFFFF, expect=word & 0xFFFF)


class VectorFile:
    def __init__(self, name, description, model=None):
        self.name = name
        self.description = description
        self.model = model or OrderingModel()
        self.vectors = []
        self.time = 0
        self.last_data = None
        self.read_times = []

    def write(self, address, gap=0, data_delay=0):
        tag = len(self.vectors)
        self.time += gap + 1
        # beats of successive writes come in request order
        start = self.time + data_delay
        if self.last_data is not None and start < self.last_data + BEATS_PER_LINE:
            data_delay += self.last_data + BEATS_PER_LINE - start
            start = self.time + data_delay
        self.last_data = start
        self.model.write(address, tag)
        self.vectors.append(Vector(gap, KIND_WRITE, address, tag, data_delay, 0))
        return tag

    def read(self, address, gap=0):
        tag = len(self.vectors)
        self.time += gap + 1
        expect = self.model.read(address, tag)
        if expect is None or len(expect) != 1:
            raise ValueError("a directed read needs one expected source")
        self.read_times.append(self.time)
        self.vectors.append(Vector(gap, KIND_READ, address, tag, 0, next(iter(expect))))
        return tag

    def check(self):
        if len(self.vectors) > REQUESTS_MAX:
            raise ValueError(f"{self.name}: {len(self.vectors)} requests, limit {REQUESTS_MAX}")
        if len(self.vectors) > (1 << TAG_BITS):
            raise ValueError(f"{self.name}: more requests than tags")
        # a read is taken as outstanding for READ_HOLD_FCLK cycles of the nominal timeline
        for index, time in enumerate(self.read_times):
            window = [t for t in self.read_times[:index + 1] if t > time - READ_HOLD_FCLK]
            if len(window) > READS_OUTSTANDING_MAX:
                raise ValueError(f"{self.name}: more than {READS_OUTSTANDING_MAX} reads outstanding")

    def render(self, command):
        self.check()
        lines = [f"// generated by {command}; do not edit",
                 f"// {self.description}",
                 "// gap(16) kind(4) address(48) zero(12) tag(16) data_delay(16) expect(16)"]
        lines += [f"{vector.word():032x}" for vector in self.vectors]
        lines.append(f"{Vector(0, KIND_END, 0, 0).word():032x}")
        return "\n".join(lines) + "\n"


def read_vector_file(path):
    vectors = []
    for text in Path(path).read_text().splitlines():
        text = text.split("//")[0].strip()
        if not text:
            continue
        if len(text) != 32:
            raise ValueError(f"{path}: word {text!r} is not 32 hex digits")
        vector = Vector.from_word(int(text, 16))
        if vector.kind == KIND_END:
            break
        vectors.append(vector)
    return vectors


def at(rank=0, bank_group=0, bank=0, row=0, column=0, low=0, high=0):
    return LineAddress(row, rank, bank, bank_group, column).address(low, high)


def fclk_of_mclk(cycles):
    return -(-cycles * MCLK_PS // FCLK_PS)


def case_late_data():
    vectors = VectorFile("dr8_late_data", "write data late, then a read of the same line (DR-8)")
    for index, (delay, gap) in enumerate([(6, 1), (6, 0), (12, 1), (20, 2), (40, 1), (6, 3)]):
        line = at(bank_group=index, bank=1, row=0x100 + index, column=index)
        vectors.write(line, gap=80, data_delay=delay)
        vectors.read(line, gap=gap)
    # a second write behind the late one, and a read between them
    line = at(rank=1, bank_group=2, bank=2, row=0x180, column=5)
    vectors.write(line, gap=80, data_delay=6)
    vectors.read(line, gap=1)
    vectors.write(line, gap=0, data_delay=0)
    vectors.read(line, gap=0)
    return vectors


def case_write_read_write(depth):
    vectors = VectorFile("dr10_w_r_w", "W1, R1, W2 to one line, then R2 (DR-10)")
    for index in range(4):
        line = at(bank_group=3, bank=index, row=0x200 + index, column=7)
        vectors.write(line, gap=80, data_delay=2 * index)
        vectors.read(line)
        vectors.write(line)
        vectors.read(line, gap=4)
    # a read ahead of a write to its line
    for index in range(4):
        line = at(rank=1, bank_group=4, bank=index, row=0x220 + index, column=8)
        vectors.read(line, gap=80)
        vectors.write(line, gap=index)
        vectors.read(line, gap=2)
    # the same inside a drain: writes to other banks take the queue to the high watermark
    high = depth * 3 // 4
    line = at(rank=1, bank_group=5, bank=0, row=0x240, column=9)
    vectors.write(line, gap=80, data_delay=4)
    vectors.read(line)
    vectors.write(line)
    for index in range(high + 2):
        vectors.write(at(rank=1, bank_group=index % 8, bank=1 + index // 8 % 3, row=0x250, column=index % 64))
    vectors.read(line)
    return vectors


def case_drain_deadlock(depth):
    vectors = VectorFile("dr7_drain_deadlock",
                         "writes wait on a read that waits for its row while the queue is above the "
                         "high watermark; the drain must promote the read or end (DR-7)")
    high = depth * 3 // 4
    low = depth // 4
    line = at(bank_group=4, bank=2, row=0x300, column=3)
    # the read waits on a write whose data is late, so it is still queued when the drain starts
    vectors.write(line, gap=100, data_delay=400)
    vectors.read(line)
    for _ in range(low + 1):
        vectors.write(line, data_delay=0)
    for index in range(high - low + 1):
        vectors.write(at(rank=index % 2, bank_group=(index + 1) % 8, bank=index // 16 % 4, row=0x310,
                         column=index % 64))
    vectors.read(line, gap=50)

    # two reads ahead of the writes, the shape of the model's counterexample
    line = at(rank=1, bank_group=4, bank=2, row=0x320, column=3)
    vectors.write(line, gap=300, data_delay=400)
    vectors.read(line)
    vectors.read(line)
    for _ in range(low + 1):
        vectors.write(line)
    for index in range(high - low + 1):
        vectors.write(at(rank=index % 2, bank_group=(index + 1) % 8, bank=index // 16 % 4, row=0x330,
                         column=index % 64))
    vectors.read(line, gap=50)
    return vectors


def case_drain_late_data():
    vectors = VectorFile("review_drain_late_data",
                         "a read waits on a write whose data comes after drain_read_age; the dependency "
                         "drain must still grant the write")
    late = fclk_of_mclk(512) + 100
    line = at(bank_group=6, bank=3, row=0x400, column=11)
    vectors.write(line, gap=100, data_delay=late)
    vectors.read(line, gap=1)
    # reads to another bank keep the read queue busy while the data is late
    for index in range(24):
        vectors.read(at(rank=1, bank_group=1, bank=1, row=0x410, column=index), gap=24)
    vectors.read(line, gap=100)

    # the model's counterexample: W1, R1, R2, W2 to one line with W1's data late
    line = at(bank_group=7, bank=0, row=0x420, column=13)
    vectors.write(line, gap=100, data_delay=late)
    vectors.read(line)
    vectors.read(line)
    vectors.write(line)
    vectors.read(line, gap=late + 100)
    return vectors


def case_row_hit_stream():
    vectors = VectorFile("review_row_hit_stream",
                         "row hits in one bank arrive faster than they are served while an older read "
                         "to another row of that bank waits; starve_age must let it through")
    bank = dict(rank=0, bank_group=2, bank=1)
    vectors.read(at(row=0x0A0, column=0, **bank), gap=100)
    vectors.read(at(row=0x0B0, column=1, **bank), gap=2)
    for index in range(360):
        vectors.read(at(row=0x0A0, column=1 + index % 63, **bank), gap=4)
        # late in the stream a read waits on a write of the bank, so a dependency drain
        # runs while the older read is starved
        if index == 300:
            target = at(row=0x0A0, column=0, **bank)
            vectors.write(target)
            vectors.read(target)
    vectors.read(at(row=0x0B0, column=1, **bank), gap=20)
    return vectors


def case_starved_write():
    vectors = VectorFile("review_starved_write",
                         "a write below the high watermark is passed by a stream of row hits; once "
                         "starved it must issue in read mode")
    bank = dict(rank=1, bank_group=3, bank=3)
    vectors.read(at(row=0x0C0, column=0, **bank), gap=100)
    target = at(row=0x0D0, column=2, **bank)
    vectors.write(target, gap=2)
    for index in range(300):
        vectors.read(at(row=0x0C0, column=1 + index % 63, **bank), gap=4)
    vectors.read(target, gap=20)
    return vectors


def case_sequence_wrap():
    vectors = VectorFile("dr8_sequence_wrap",
                         "younger writes to an open row pass a waiting write by more than 64 lines; "
                         "the write must keep its completed state")
    bank = dict(rank=0, bank_group=5, bank=2)
    vectors.read(at(row=0x0E0, column=0, **bank), gap=100)
    target = at(row=0x0F0, column=4, **bank)
    vectors.write(target, gap=2)
    for index in range(110):
        vectors.write(at(row=0x0E0, column=1 + index % 63, **bank), gap=3)
    vectors.read(target, gap=20)
    vectors.read(at(row=0x0E0, column=1, **bank))
    return vectors


def case_grant_same_cycle():
    vectors = VectorFile("dr9_grant_same_cycle",
                         "a read of a line reaches the queue near the cycle its write is granted, then "
                         "a second write to the line (DR-9); the read's delay is swept")
    for step in range(16):
        line = at(rank=step // 8 % 2, bank_group=step % 8, bank=step // 4 % 4, row=0x500 + step, column=step)
        vectors.write(line, gap=60)
        vectors.read(line, gap=3 * step)
        vectors.write(line, gap=2)
        vectors.read(line, gap=10)
    # the model's counterexample: the write reaches the queue as the read is granted
    for step in range(16):
        line = at(rank=1, bank_group=step % 8, bank=step // 8, row=0x540 + step, column=step)
        vectors.read(line, gap=60)
        vectors.write(line, gap=3 * step)
        vectors.read(line, gap=1)
        vectors.write(line)
        vectors.read(line, gap=10)
    return vectors


def case_lone_write():
    vectors = VectorFile("review_lone_write",
                         "writes below the high watermark with no read after them; each must still "
                         "be written")
    for index in range(3):
        vectors.write(at(rank=index % 2, bank_group=index, bank=index, row=0x800 + index, column=index),
                      gap=50, data_delay=index)
    return vectors


def case_lag_window():
    vectors = VectorFile("dr6_lag_window",
                         "requests to one closed bank back to back, and reads on one rank around an "
                         "activate on the other (DR-6)")
    for step in range(16):
        line = at(rank=step % 2, bank_group=step % 8, bank=step // 8, row=0x600 + step, column=step)
        vectors.read(line, gap=60)
        vectors.write(line, gap=step % 4)
        vectors.write(line, gap=0)
        vectors.read(line, gap=step % 3)
    for step in range(12):
        group = step % 8
        open_a = at(rank=0, bank_group=group, bank=0, row=0x640, column=0)
        open_b = at(rank=0, bank_group=(group + 3) % 8, bank=1, row=0x640, column=0)
        vectors.read(open_a, gap=60)
        vectors.read(open_b)
        vectors.read(at(rank=0, bank_group=group, bank=0, row=0x640, column=1 + step), gap=60)
        vectors.read(at(rank=1, bank_group=group, bank=2, row=0x650 + step, column=0), gap=step % 3)
        vectors.read(at(rank=0, bank_group=(group + 3) % 8, bank=1, row=0x640, column=1 + step), gap=step % 2)
    return vectors


def case_same_bank_mix():
    vectors = VectorFile("same_bank_mix",
                         "reads and writes to six lines in three rows of one bank, with late data and "
                         "ignored address bits set")
    chooser = random.Random(20240611)
    lines = [(0x700 + row, column) for row in range(3) for column in (5, 40)]
    reads = 0
    for _ in range(240):
        row, column = chooser.choice(lines)
        address = at(rank=1, bank_group=6, bank=1, row=row, column=column,
                     low=chooser.randrange(64), high=chooser.randrange(1 << 14))
        gap = chooser.choice([0, 0, 1, 2, 3, 8, 30])
        if reads < 64 and chooser.random() < 0.4:
            vectors.read(address, gap=gap)
            reads += 1
        else:
            vectors.write(address, gap=gap, data_delay=chooser.choice([0, 1, 2, 6, 12, 40]))
    return vectors


def all_cases(depth):
    return [case_late_data(), case_write_read_write(depth), case_drain_deadlock(depth),
            case_drain_late_data(), case_row_hit_stream(), case_starved_write(), case_sequence_wrap(),
            case_grant_same_cycle(), case_lone_write(), case_lag_window(), case_same_bank_mix()]


# self-test

def self_test(oldest_match=False):
    failures = []

    def expect(what, got, wanted):
        if got != wanted:
            failures.append(f"{what}: got {got!r}, expected {wanted!r}")

    # address 0x2_468A_C6C0: line 0x91A2B1B, row 0x91A2, rank 1, bank 1, bank group 4, column 27
    fields = line_address(0x2_468A_C6C0 | 0x15 | (0x3ABC << 34))
    expect("line", fields.line, 0x91A2B1B)
    expect("row", fields.row, 0x91A2)
    expect("rank", fields.rank, 1)
    expect("bank", fields.bank, 1)
    expect("bank group", fields.bank_group, 4)
    expect("column", fields.column, 27)
    expect("bank index", fields.bank_index, 0b1_100_01)
    expect("address round trip", line_address(fields.address()).line, fields.line)

    expect("write_high at 40", settings_reset(40)["write_high"], 30)
    expect("write_low at 40", settings_reset(40)["write_low"], 10)
    expect("write_high at 16", settings_reset(16)["write_high"], 12)
    expect("write_low at 48", settings_reset(48)["write_low"], 12)
    expect("starve_age", settings_reset(40)["starve_age"], 1024)
    expect("guard covers the reset settings", guard_covers(settings_reset(40)), True)
    expect("guard misses a long write recovery", guard_covers(dict(settings_reset(40), t_wr=240)), False)

    # sequence 127 and a count of 1: two lines passed it across the wrap
    expect("passed across the wrap", count_passed(127, 1), True)
    expect("not passed at equal count", count_passed(5, 5), False)
    expect("passed by 64", count_passed(5, 69), True)
    expect("passed by 65 looks incomplete", count_passed(5, 70), False)

    registers = RegisterFile(40)
    expect("ID", registers.read(ID_OFFSET), (True, ID_VALUE, 0))
    expect("unmapped write", registers.write(0x09C, 1), (True, 1))
    expect("unmapped read", registers.read(0x0A0), (True, 0, 1))
    registers.write(0x054, 0xABCD, strobe=0b0001)
    expect("T_REFI low byte", registers.read(0x054)[1], (4680 & 0xFF00) | 0xCD)
    registers.write(0x010, 0x1FF)
    expect("T_RCD width", registers.read(0x010)[1], 0xFF)
    registers.write(CTRL_OFFSET, 1)
    expect("APPLY pending", registers.read(CTRL_OFFSET)[1], 1)
    registers.finish_apply()
    expect("APPLY done", registers.read(CTRL_OFFSET)[1], 0)
    expect("copy after APPLY", registers.copies["t_rcd"], 0xFF)
    registers.reset("pclk")
    expect("pclk reset keeps the copies", registers.copies["t_rcd"], 0xFF)
    expect("pclk reset clears the registers", registers.read(0x010)[1], 20)
    registers.reset("mclk")
    expect("mclk reset clears the copies", registers.copies["t_rcd"], 20)

    link = CreditLink(40)
    expect("no credit before link up", (link.read_credits, link.write_credits), (0, 0))
    expect("initial credits", link.raise_link(), {"read": 40, "write": 40, "data": 0})
    link.send_write()
    expect("two data credits per write", link.data_credits, 2)
    link.send_beat()
    link.send_beat()
    link.send_read()
    link.read_entry_freed()
    link.slot_released()
    expect("credits conserved", link.conserved(), True)
    try:
        link.send_beat()
        failures.append("a beat with no write owing data was accepted")
    except AssertionError:
        pass

    model = OrderingModel(oldest_match)
    a = at(bank_group=1, row=5, column=2)
    model.write(a, 1)
    expect("R1 after W1", model.read(a, 2), {1})
    model.write(a, 3)
    expect("R2 after W2", model.read(a, 4), {3})
    expect("other line", model.read(at(bank_group=1, row=6, column=2), 5), {INITIAL})
    expect("ignored address bits", model.read(a | (1 << 40) | 7, 6), {3})

    model = OrderingModel(oldest_match)
    model.write(a, 1)
    model.read(a, 2)
    model.reset("fclk")
    expect("read before an fclk reset is not returned", 2 in model.reads_outstanding, False)
    expect("content after an fclk reset", model.possible_content(a), {INITIAL, 1})
    model.write(a, 7)
    model.reset("mclk")
    expect("content after an mclk reset with a write pending", model.possible_content(a), None)
    model.reset("pclk")
    expect("pclk reset keeps traffic", model.possible_content(a), None)

    vector = Vector(gap=3, kind=KIND_READ, address=0x2_468A_C6C0, tag=0x12, data_delay=0, expect=0x11)
    expect("vector word", f"{vector.word():032x}", "000300002468ac6c0000001200000011")
    expect("vector round trip", Vector.from_word(vector.word()), vector)

    vectors = VectorFile("self_test", "", OrderingModel(oldest_match))
    vectors.write(a, data_delay=6)
    vectors.read(a, gap=1)
    vectors.write(a)
    vectors.read(a)
    expect("vector expectations", [v.expect for v in vectors.vectors if v.kind == KIND_READ], [0, 2])
    expect("data of the second write after the first", vectors.vectors[2].data_delay, 5)

    for failure in failures:
        print(f"FAIL {failure}")
    print(f"self-test: {len(failures)} failed")
    return not failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--self-test", action="store_true", help="check the model on hand-worked cases")
    parser.add_argument("--broken", action="store_true",
                        help="with --self-test, run it on a model whose line match takes the oldest "
                             "write instead of the youngest; the self-test must fail")
    parser.add_argument("--vectors", metavar="DIR", help="write the directed vector files into DIR")
    parser.add_argument("--check-vectors", metavar="DIR", help="fail if a vector file in DIR is not current")
    parser.add_argument("--queue-depth", type=int, default=QUEUE_DEPTH_MAX,
                        help="depth the watermark cases are built for (the largest by default, which "
                             "covers every depth)")
    args = parser.parse_args()

    if args.self_test:
        return 0 if self_test(oldest_match=args.broken) else 1
    if not args.vectors and not args.check_vectors:
        parser.error("nothing to do")

    folder = Path(args.vectors or args.check_vectors)
    command = f"python3 model/hooghly_mcs.py --vectors {folder}"
    if args.queue_depth != QUEUE_DEPTH_MAX:
        command += f" --queue-depth {args.queue_depth}"
    stale = 0
    for case in all_cases(args.queue_depth):
        path = folder / f"{case.name}.vec"
        text = case.render(command)
        if args.vectors:
            folder.mkdir(parents=True, exist_ok=True)
            path.write_text(text)
            print(f"{path}: {len(case.vectors)} requests over {case.time} fclk cycles")
        elif not path.exists() or path.read_text() != text:
            print(f"{path}: not current")
            stale += 1
    return 1 if stale else 0


if __name__ == "__main__":
    sys.exit(main())
