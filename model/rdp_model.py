"""Burst-level reference model of the read data path."""

from collections import deque
from dataclasses import dataclass, field
import random

import hmatrix

LANES = 42
LOGICAL_LANES = 41
DQ_LANES = 32
DBI_LANE = 32
ECC_LANE = 36
PARITY_LANE = 40
BEATS = 8
CODES = 4
WORD_BITS = LANES * BEATS
BURST_BITS = DQ_LANES * BEATS
DESKEW_UI = 4

PCS = 4
PORTS = 2
TAG_LANES = 2
SLOTS = 128
POSITIONS = 64
SLOT_FIFO_DEPTH = 32
COUNTER_MAX = 0xFFFF
VERSION = 0x01

# IRQ_STATUS and IRQ_ENABLE bits
IRQ_TAG_BUSY = 1 << 0
IRQ_TAG_POSITION = 1 << 1
IRQ_BURST_NO_TAG = 1 << 2
IRQ_BURST_LOST = 1 << 3
IRQ_PC_BLOCKED = 1 << 4
IRQ_PARITY = 1 << 5
IRQ_UNCORRECTABLE = 1 << 6
IRQ_CORRECTED = 1 << 7

# Register addresses
ADDR_INFO = 0x000
ADDR_IRQ_STATUS = 0x001
ADDR_IRQ_ENABLE = 0x002
ADDR_PC_STATUS = 0x003
ADDR_PC_RESUME = 0x004
ADDR_PC_EVENT = 0x005
ADDR_COUNTERS = 0x010
ADDR_TAG_ERRORS = 0x020
ADDR_SETTINGS = 0x100
SLIP_REGISTERS = 6
LANE_CTRL_OFFSET = 6

COUNT_PARITY = 0
COUNT_CORRECTED = 1
COUNT_UNCORRECTABLE = 2
COUNT_DROPPED = 3


def slip_width(deskew_ui):
    return max(1, (deskew_ui - 1).bit_length())


def bit(value, index):
    return (value >> index) & 1


def parity(value):
    return bin(value).count("1") & 1


# Lane settings

@dataclass
class LaneSettings:
    slip: list = field(default_factory=lambda: [0] * LANES)
    dbi_enable: bool = False
    repair_enable: bool = False
    repair_lane: int = 0

    def lane_ctrl(self):
        return int(self.dbi_enable) | int(self.repair_enable) << 8 | (self.repair_lane & 0x3F) << 16

    @classmethod
    def from_registers(cls, slip, lane_ctrl):
        return cls(
            slip=list(slip),
            dbi_enable=bool(lane_ctrl & 1),
            repair_enable=bool(lane_ctrl >> 8 & 1),
            repair_lane=lane_ctrl >> 16 & 0x3F,
        )

    def physical_lane(self, logical):
        if self.repair_enable and logical >= self.repair_lane:
            return logical + 1
        return logical


@dataclass
class Burst:
    data: int = 0
    poison: bool = False
    corrected: bool = False
    uncorrectable: bool = False
    parity: bool = False
    lost: bool = False

    def packed(self):
        return (self.data
                | int(self.poison) << 256
                | int(self.corrected) << 257
                | int(self.uncorrectable) << 258
                | int(self.parity) << 259)


# Lane and beat packing

def lanes_to_beats(lanes, count):
    return [sum(bit(lanes[j], u) << j for j in range(count)) for u in range(BEATS)]


def beats_to_lanes(beats, count):
    return [sum(bit(beats[u], j) << u for u in range(BEATS)) for j in range(count)]


def word_to_lanes(word):
    return [(word >> (8 * l)) & 0xFF for l in range(LANES)]


def lanes_to_word(lanes):
    return sum((lanes[l] & 0xFF) << (8 * l) for l in range(LANES))


def check_lane_bit(code, k):
    """(logical lane, beat) that carries check bit k of code."""
    return ECC_LANE + k % 4, 2 * code + k // 4


# Sender side

def dbi_invert(byte):
    # Sender rule: invert a byte that has more than four ones.
    return bin(byte).count("1") > 4


def encode_logical(data, dbi_enable, data_errors=0, check_errors=0, idle_dbi=0):
    """Logical lanes 0..40 (one byte each, bit u = UI u) for one burst.

    Check bits are computed on data; data_errors and check_errors (bit 8*c+k
    for check bit k of code c) are then applied, as stored errors in the DRAM
    before DBI and parity. idle_dbi gives the DBI lanes (bit 8*b+u) when DBI is off.
    """
    checks = [hmatrix.CODE.encode(data >> (64 * c) & (2**64 - 1)) for c in range(CODES)]
    checks = [checks[c] ^ (check_errors >> (8 * c) & 0xFF) for c in range(CODES)]
    stored = data ^ data_errors

    dq_beats = [stored >> (32 * u) & 0xFFFFFFFF for u in range(BEATS)]
    dbi_beats = [0] * BEATS
    for u in range(BEATS):
        for b in range(4):
            if dbi_enable:
                if dbi_invert(dq_beats[u] >> (8 * b) & 0xFF):
                    dq_beats[u] ^= 0xFF << (8 * b)
                    dbi_beats[u] |= 1 << b
            else:
                dbi_beats[u] |= bit(idle_dbi, 8 * b + u) << b

    lanes = beats_to_lanes(dq_beats, DQ_LANES) + beats_to_lanes(dbi_beats, 4)
    ecc = [0] * 4
    for c in range(CODES):
        for k in range(8):
            lane, beat = check_lane_bit(c, k)
            ecc[lane - ECC_LANE] |= bit(checks[c], k) << beat
    lanes += ecc

    parity_lane = 0
    for u in range(BEATS):
        parity_lane |= (parity(dq_beats[u]) ^ parity(dbi_beats[u])) << u
    lanes.append(parity_lane)
    return lanes


def logical_to_physical(logical, settings, filler):
    """Physical lanes 0..41. Lanes that carry no logical lane take filler bytes."""
    physical = list(filler)
    for j in range(LOGICAL_LANES):
        physical[settings.physical_lane(j)] = logical[j]
    return physical


def serialize(schedule, slip, rng):
    """PHY words from a schedule of physical lane lists (None = idle word).

    Lane l with slip s sends its burst bits s UI early, at stream bits
    8*w - s + u for the burst in word w. Every stream bit not carrying a
    burst bit is random.
    """
    words = len(schedule)
    streams = [rng.getrandbits(8 * words) for _ in range(LANES)]
    for w, physical in enumerate(schedule):
        if physical is None:
            continue
        for l in range(LANES):
            start = 8 * w - slip[l]
            if start < 0:
                raise ValueError(f"burst in word {w} needs earlier words for slip {slip[l]}")
            streams[l] = streams[l] & ~(0xFF << start) | physical[l] << start

    result = []
    for w, physical in enumerate(schedule):
        lanes = [streams[l] >> (8 * w) & 0xFF for l in range(LANES)]
        result.append((lanes_to_word(lanes), physical is not None))
    return result


# Receiver side

def decode_logical(logical, dbi_enable):
    parity_error = False
    dq_beats = lanes_to_beats(logical[:DQ_LANES], DQ_LANES)
    dbi_beats = lanes_to_beats(logical[DBI_LANE:DBI_LANE + 4], 4)
    for u in range(BEATS):
        if parity(dq_beats[u]) ^ parity(dbi_beats[u]) ^ bit(logical[PARITY_LANE], u):
            parity_error = True

    if dbi_enable:
        for u in range(BEATS):
            for b in range(4):
                if bit(dbi_beats[u], b):
                    dq_beats[u] ^= 0xFF << (8 * b)
    raw = sum(dq_beats[u] << (32 * u) for u in range(BEATS))

    data = 0
    corrected = False
    uncorrectable = False
    for c in range(CODES):
        check = 0
        for k in range(8):
            lane, beat = check_lane_bit(c, k)
            check |= bit(logical[lane], beat) << k
        word, status, _ = hmatrix.CODE.decode(raw >> (64 * c) & (2**64 - 1), check)
        data |= word << (64 * c)
        corrected |= status == hmatrix.CORRECTED
        uncorrectable |= status == hmatrix.UNCORRECTABLE

    return Burst(data=data, poison=uncorrectable or parity_error, corrected=corrected,
                 uncorrectable=uncorrectable, parity=parity_error)


class PartitionModel:
    """Takes one PHY word per rck cycle and returns the decoded burst of a valid word."""

    def __init__(self, settings, deskew_ui=DESKEW_UI):
        for s in settings.slip:
            if not 0 <= s < deskew_ui:
                raise ValueError(f"slip {s} outside 0..{deskew_ui - 1}")
        self.settings = settings
        self.history_bits = 8 * ((deskew_ui + 6) // 8)
        self.history = [0] * LANES

    def clock(self, data, valid):
        mask = (1 << self.history_bits) - 1
        physical = []
        for l, byte in enumerate(word_to_lanes(data)):
            window = self.history[l] | byte << self.history_bits
            physical.append(window >> (self.history_bits - self.settings.slip[l]) & 0xFF)
            self.history[l] = window >> 8 & mask
        if not valid:
            return None
        logical = [physical[self.settings.physical_lane(j)] for j in range(LOGICAL_LANES)]
        return decode_logical(logical, self.settings.dbi_enable)

    def run(self, words):
        bursts = []
        for data, valid in words:
            burst = self.clock(data, valid)
            if burst is not None:
                bursts.append(burst)
        return bursts


class PhySender:
    """Builds the PHY words that carry given logical bursts under given settings."""

    def __init__(self, settings, seed=0):
        self.settings = settings
        self.rng = random.Random(seed)

    def physical(self, data, data_errors=0, check_errors=0, link_errors=None):
        """Physical lanes of one burst. link_errors maps physical lane -> UI flip mask."""
        idle_dbi = 0 if self.settings.dbi_enable else self.rng.getrandbits(32)
        logical = encode_logical(data, self.settings.dbi_enable, data_errors, check_errors, idle_dbi)
        filler = [self.rng.getrandbits(8) for _ in range(LANES)]
        lanes = logical_to_physical(logical, self.settings, filler)
        for lane, flips in (link_errors or {}).items():
            lanes[lane] ^= flips
        return lanes

    def words(self, schedule):
        return serialize(schedule, self.settings.slip, self.rng)


# Top model

@dataclass(frozen=True)
class Tag:
    port: int
    lane: int
    pc: int
    slot: int
    pos: int


@dataclass
class SlotEntry:
    port: int
    pos: int
    slot: int
    discard: bool


@dataclass
class OrderEntry:
    pc: int
    slot: int
    full: bool = False
    poison: bool = False
    owns: bool = False
    data: int | None = None


@dataclass(frozen=True)
class Return:
    port: int
    pos: int
    id: int
    poison: bool
    data: int | None


class TopModel:
    """Transaction-level model of tags, bursts, in-order return and registers.

    Events are applied in the order they are called. Within one core cycle the
    caller applies tags first, then beats, then drains, which matches the rule
    that a slot freed in cycle t is free only for tags from t+1 on.
    """

    def __init__(self, deskew_ui=DESKEW_UI):
        self.deskew_ui = deskew_ui
        self.sram = [[0] * SLOTS for _ in range(PCS)]
        self.core_reset()

    def core_reset(self):
        self.busy = [[False] * SLOTS for _ in range(PCS)]
        self.slot_fifo = [deque() for _ in range(PCS)]
        self.order = [[None] * POSITIONS for _ in range(PORTS)]
        self.head = [0] * PORTS
        self.blocked = [True] * PCS
        self.resume_pending = [False] * PCS
        self.pc_event = 0
        self.live = [False] * PCS
        self.irq_status = 0
        self.irq_enable = 0
        self.counters = [[0] * 4 for _ in range(PCS)]
        self.tag_errors = 0
        self.slip = [[0] * LANES for _ in range(PCS)]
        self.lane_ctrl = [0] * PCS

    # events

    def _count(self, pc, index):
        self.counters[pc][index] = min(self.counters[pc][index] + 1, COUNTER_MAX)

    def _tag_error(self, irq_bit):
        self.tag_errors = min(self.tag_errors + 1, COUNTER_MAX)
        self.irq_status |= irq_bit

    def _block(self, pc):
        if not self.blocked[pc]:
            self.blocked[pc] = True
            self._block_event(pc)
        while self.slot_fifo[pc]:
            self._retire(pc, self.slot_fifo[pc].popleft())

    def _block_event(self, pc):
        self.pc_event |= 1 << pc
        self.irq_status |= IRQ_PC_BLOCKED
        self.resume_pending[pc] = False

    def _retire(self, pc, entry):
        if not entry.discard:
            order_entry = self.order[entry.port][entry.pos]
            order_entry.full = True
            order_entry.poison = True

    def _try_resume(self, pc):
        if self.blocked[pc] and self.resume_pending[pc] and self.live[pc] and not self.slot_fifo[pc]:
            self.blocked[pc] = False
            self.resume_pending[pc] = False

    def set_live(self, pc, live):
        """stat_live of partition pc: low during its rck reset or a settings reload."""
        falling = self.live[pc] and not live
        self.live[pc] = live
        if falling and self.blocked[pc]:
            self._block_event(pc)
        if not live:
            self._block(pc)
        else:
            self._try_resume(pc)

    def rck_reset(self, pc):
        self.set_live(pc, False)

    def tag_ready(self):
        return all(len(fifo) <= SLOT_FIFO_DEPTH - 4 for fifo in self.slot_fifo)

    def tag_cycle(self, tags):
        for tag in sorted(tags, key=lambda t: (t.port, t.lane)):
            self._tag(tag)

    def _tag(self, tag):
        fifo = self.slot_fifo[tag.pc]
        if self.order[tag.port][tag.pos] is not None:
            if not self.blocked[tag.pc]:
                self._push(fifo, SlotEntry(tag.port, tag.pos, tag.slot, True))
            self._tag_error(IRQ_TAG_POSITION)
            return

        busy = self.busy[tag.pc][tag.slot]
        if self.blocked[tag.pc]:
            self.busy[tag.pc][tag.slot] = True
            self.order[tag.port][tag.pos] = OrderEntry(tag.pc, tag.slot, full=True, poison=True, owns=not busy)
            return

        if busy:
            self._push(fifo, SlotEntry(tag.port, tag.pos, tag.slot, True))
            self.order[tag.port][tag.pos] = OrderEntry(tag.pc, tag.slot, full=True, poison=True)
            self._tag_error(IRQ_TAG_BUSY)
            return

        self.busy[tag.pc][tag.slot] = True
        self._push(fifo, SlotEntry(tag.port, tag.pos, tag.slot, False))
        self.order[tag.port][tag.pos] = OrderEntry(tag.pc, tag.slot, owns=True)

    @staticmethod
    def _push(fifo, entry):
        if len(fifo) >= SLOT_FIFO_DEPTH:
            raise OverflowError("write-slot FIFO overflow: tag sent while tag_ready was low")
        fifo.append(entry)

    def beat(self, pc, burst):
        """One burst_valid beat from partition pc (burst.lost for a lost beat)."""
        if not burst.lost:
            for flag, index, irq_bit in ((burst.parity, COUNT_PARITY, IRQ_PARITY),
                                         (burst.corrected, COUNT_CORRECTED, IRQ_CORRECTED),
                                         (burst.uncorrectable, COUNT_UNCORRECTABLE, IRQ_UNCORRECTABLE)):
                if flag:
                    self._count(pc, index)
                    self.irq_status |= irq_bit

        if self.blocked[pc]:
            self._count(pc, COUNT_DROPPED)
            return

        fifo = self.slot_fifo[pc]
        if not fifo:
            self._count(pc, COUNT_DROPPED)
            self.irq_status |= IRQ_BURST_NO_TAG | (IRQ_BURST_LOST if burst.lost else 0)
            self._block(pc)
            return

        head = fifo.popleft()
        if burst.lost:
            self._count(pc, COUNT_DROPPED)
            self.irq_status |= IRQ_BURST_LOST
            self._retire(pc, head)
            return
        if head.discard:
            return

        self.sram[pc][head.slot] = burst.data
        entry = self.order[head.port][head.pos]
        entry.full = True
        entry.poison = burst.poison
        entry.data = burst.data

    def drain(self, port, limit=None):
        """Return entries of port in position order while the head entry is full."""
        returned = []
        while limit is None or len(returned) < limit:
            pos = self.head[port]
            entry = self.order[port][pos]
            if entry is None or not entry.full:
                break
            returned.append(Return(port, pos, entry.pc << 7 | entry.slot, entry.poison, entry.data))
            if entry.owns:
                self.busy[entry.pc][entry.slot] = False
            self.order[port][pos] = None
            self.head[port] = (pos + 1) % POSITIONS
        return returned

    # registers

    def irq(self):
        return bool(self.irq_status & self.irq_enable)

    def settings(self, pc):
        return LaneSettings.from_registers(self.slip[pc], self.lane_ctrl[pc])

    def read(self, address):
        if address == ADDR_INFO:
            return self.deskew_ui | VERSION << 8
        if address == ADDR_IRQ_STATUS:
            return self.irq_status
        if address == ADDR_IRQ_ENABLE:
            return self.irq_enable
        if address == ADDR_PC_EVENT:
            return self.pc_event
        if address == ADDR_PC_STATUS:
            blocked = sum(int(b) << p for p, b in enumerate(self.blocked))
            live = sum(int(v) << p for p, v in enumerate(self.live))
            return blocked | live << 4
        if ADDR_COUNTERS <= address < ADDR_COUNTERS + 4 * PCS:
            offset = address - ADDR_COUNTERS
            return self.counters[offset // 4][offset % 4]
        if address == ADDR_TAG_ERRORS:
            return self.tag_errors
        pc, index = self._settings_register(address)
        if pc is None:
            return 0
        if index == LANE_CTRL_OFFSET:
            return self.lane_ctrl[pc]
        value = 0
        for n in range(8):
            lane = 8 * index + n
            if lane < LANES:
                value |= self.slip[pc][lane] << (4 * n)
        return value

    def write(self, address, value):
        value &= 0xFFFFFFFF
        if address == ADDR_IRQ_STATUS:
            self.irq_status &= ~value
        elif address == ADDR_IRQ_ENABLE:
            self.irq_enable = value & 0xFF
        elif address == ADDR_PC_EVENT:
            self.pc_event &= ~value
        elif address == ADDR_PC_RESUME:
            for pc in range(PCS):
                if value >> pc & 1:
                    self.resume_pending[pc] = self.blocked[pc]
                    self._try_resume(pc)
        elif ADDR_COUNTERS <= address < ADDR_COUNTERS + 4 * PCS:
            offset = address - ADDR_COUNTERS
            self.counters[offset // 4][offset % 4] = 0
        elif address == ADDR_TAG_ERRORS:
            self.tag_errors = 0
        else:
            pc, index = self._settings_register(address)
            if pc is None:
                return
            if index == LANE_CTRL_OFFSET:
                self.lane_ctrl[pc] = value & 0x003F0101
                return
            mask = (1 << slip_width(self.deskew_ui)) - 1
            for n in range(8):
                lane = 8 * index + n
                if lane < LANES:
                    self.slip[pc][lane] = value >> (4 * n) & mask

    @staticmethod
    def _settings_register(address):
        offset = address - ADDR_SETTINGS
        if offset < 0 or offset >= 16 * PCS:
            return None, None
        pc, index = divmod(offset, 16)
        if index > LANE_CTRL_OFFSET:
            return None, None
        return pc, index
