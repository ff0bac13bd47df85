from dataclasses import dataclass, field

import numpy as np

FRAME = 4096
SWAP_INDEX = 16
LANES = 8
PARTITIONS = 4
HISTORY_DEPTH = 256
DELAY_MAX = 16383
INTEGRATOR_MAX = DELAY_MAX * 256

MODE_IDLE = 0
MODE_MANUAL = 1
MODE_HOLD = 2
MODE_LOOP = 3

IMPULSE = (0, 0, 256, 0, 0, 0)

# Release 1.3 keeps its 256-word dump store up to ten lags. The twelve-lag
# derivative has 512 words, so that 20 integrations stay complete.
DUMP_STORE_WORDS = {6: 256, 8: 256, 10: 256, 12: 512}


# ARITHMETIC

def rnd(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def sat(value, bits):
    return np.clip(value, -(1 << (bits - 1)), (1 << (bits - 1)) - 1)


def sat7(value):
    return np.clip(value, -7, 7)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def unpack_entry(word):
    return tuple(signed(word >> (10 * tap), 10) for tap in range(6))


def pack_entry(taps):
    word = 0
    for tap, value in enumerate(taps):
        word |= (value & 0x3FF) << (10 * tap)
    return word


# REGISTERS

@dataclass
class Registers:
    """Host-set lane registers, with their reset values."""

    lags: int = 8
    loop_mode: int = MODE_IDLE
    kp: int = 0x80
    ki: int = 0x40
    ref_shift: int = 0
    manual_delay: list = field(default_factory=lambda: [0] * LANES)
    corr_shift: list = field(default_factory=lambda: [0] * LANES)

    def writes(self):
        words = [
            (0x1001, (self.ki << 8) | self.kp),
            (0x1002, self.ref_shift),
        ]
        for lane in range(LANES):
            words.append((0x1010 + lane, self.manual_delay[lane]))
        for part in range(PARTITIONS):
            shifts = self.corr_shift[2 * part] | (self.corr_shift[2 * part + 1] << 4)
            words.append((0x2000 + 0x400 * part, shifts))
        words.append((0x1000, self.loop_mode))
        return words


# SIGNALS

class Signal:
    """Samples by index from first on, zero outside."""

    def __init__(self, samples, first=0):
        self.data = np.asarray(samples, dtype=np.int64)
        self.first = first

    def at(self, index):
        index = np.asarray(index) - self.first
        inside = (index >= 0) & (index < len(self.data))
        return np.where(inside, self.data[np.clip(index, 0, len(self.data) - 1)], 0)

    def span(self, first, count):
        start = first - self.first
        if start < 0 or start + count > len(self.data):
            return self.at(np.arange(first, first + count))
        return self.data[start:start + count]


def hilbert(r, index):
    return sat(rnd(81 * (r.at(index - 1) - r.at(index + 1)) + 27 * (r.at(index - 3) - r.at(index + 3)), 7), 8)


def reference(ref_samples, ref_shift):
    r = Signal(ref_samples)
    index = np.arange(-64, len(r.data) + 64)
    h = hilbert(r, index)
    ri = sat7(rnd(r.at(index), ref_shift))
    rq = sat7(rnd(h, ref_shift))
    return Signal(ri, index[0]), Signal(rq, index[0])


# LANE DATA PATH

@dataclass
class DelaySet:
    delay: int = 0
    taps: tuple = IMPULSE


class Lane:
    def __init__(self, samples):
        self.x = Signal(samples)
        self.active = {0: DelaySet()}

    def set_at(self, boundary):
        while boundary not in self.active:
            boundary -= 1
        return self.active[boundary]

    def frame_output(self, k):
        first = FRAME * k
        swap = first + SWAP_INDEX
        old = self.set_at(k - 1) if k > 0 else DelaySet()
        new = self.set_at(k)

        m = np.arange(first - 3, first + FRAME + 2)
        delay = np.where(m >= swap, new.delay, old.delay)
        z = self.x.at(m - delay)

        n = np.arange(first, first + FRAME)
        total = np.zeros(FRAME, np.int64)
        for tap in range(6):
            coefficient = np.where(n >= swap, new.taps[tap], old.taps[tap])
            total += coefficient * z[5 - tap:5 - tap + FRAME]
        return sat(rnd(total, 8), 8)


# ESTIMATOR

def lag_power(i16, q16):
    return [int(i) * int(i) + int(q) * int(q) for i, q in zip(i16, q16)]


def lane_error(power):
    lags = len(power)
    centre = lags // 2
    peak = max(range(lags), key=lambda j: (power[j], -j))
    if peak != centre:
        return 64 * (peak - centre)

    numerator = power[centre + 1] - power[centre - 1]
    denominator = 2 * power[centre] - power[centre - 1] - power[centre + 1]
    if denominator == 0:
        return 0
    magnitude = (32 * abs(numerator)) // denominator
    return magnitude if numerator >= 0 else -magnitude


def loop_update(integrator, error, kp, ki):
    integrator = min(max(integrator + ki * error, 0), INTEGRATOR_MAX)
    delay = min(max((integrator + kp * error + 128) >> 8, 0), DELAY_MAX)
    return delay, integrator


# BLOCK

@dataclass
class FrameResult:
    i16: list
    q16: list
    power: list
    error: list
    lane_delay: list
    lane_error: list
    loaded: bool


class Block:
    """The lane domain from its reset on: partitions, reference path and estimator."""

    def __init__(self, lane_samples, ref_samples, registers, table):
        if registers.lags not in DUMP_STORE_WORDS:
            raise ValueError("LAGS must be 6, 8, 10 or 12")
        self.registers = registers
        self.table = [unpack_entry(word) for word in table]
        self.lanes = [Lane(samples) for samples in lane_samples]
        self.ri, self.rq = reference(ref_samples, registers.ref_shift)

        self.delay = [0] * LANES
        self.integrator = [0] * LANES
        self.lane_delay = [0] * LANES
        self.lane_error = [0] * LANES
        self.history = [[None] * HISTORY_DEPTH for _ in range(PARTITIONS)]
        self.history_index = 0
        self.dump_store = [[None] * DUMP_STORE_WORDS[registers.lags] for _ in range(PARTITIONS)]
        self.frames = []

    def correlate(self, lane, k):
        lags = self.registers.lags
        shift = self.registers.corr_shift[lane]
        q = sat7(rnd(self.lanes[lane].frame_output(k), shift))
        first = FRAME * k
        sums_i = []
        sums_q = []
        for j in range(lags):
            offset = j - lags // 2
            sums_i.append(int(np.dot(q, self.ri.span(first + offset, FRAME))))
            sums_q.append(int(np.dot(q, self.rq.span(first + offset, FRAME))))
        return sums_i, sums_q

    def run_frame(self):
        k = len(self.frames)
        registers = self.registers
        mode = registers.loop_mode

        # Correlator and dump
        i16 = []
        q16 = []
        power = []
        error = []
        for lane in range(LANES):
            sums_i, sums_q = self.correlate(lane, k)
            lane_i = [int(sat(rnd(value, 4), 16)) for value in sums_i]
            lane_q = [int(sat(rnd(value, 4), 16)) for value in sums_q]
            i16.append(lane_i)
            q16.append(lane_q)
            power.append(lag_power(lane_i, lane_q))
            error.append(lane_error(power[-1]))

        # Loop update
        for lane in range(LANES):
            manual = registers.manual_delay[lane] & DELAY_MAX
            if mode == MODE_IDLE or mode == MODE_MANUAL or k < 2:
                self.delay[lane] = manual
                self.integrator[lane] = manual * 256
                if mode != MODE_IDLE:
                    error[lane] = 0
            elif mode == MODE_LOOP:
                self.delay[lane], self.integrator[lane] = loop_update(
                    self.integrator[lane], error[lane], registers.kp, registers.ki)

        # History and load
        # In idle the error is formed but not shown: LANE_DELAY and LANE_ERROR
        # keep their last values.
        loaded = mode != MODE_IDLE
        if loaded:
            for lane in range(LANES):
                self.lane_delay[lane] = self.delay[lane]
                self.lane_error[lane] = error[lane]
            self.write_history()
            self.load(k + 2)

        result = FrameResult(i16, q16, power, error, list(self.lane_delay), list(self.lane_error), loaded)
        self.write_dump(k, result)
        self.frames.append(result)
        return result

    def write_dump(self, k, result):
        lags = self.registers.lags
        slot = k % dump_slots(lags)
        for part in range(PARTITIONS):
            first = slot * 2 * lags
            self.dump_store[part][first:first + 2 * lags] = dump_words(result, part, lags)

    def write_history(self):
        for part in range(PARTITIONS):
            records = []
            for lane in (2 * part, 2 * part + 1):
                records.append((self.lane_delay[lane] & DELAY_MAX) | ((self.lane_error[lane] & 0xFFFF) << 16))
            self.history[part][self.history_index] = records[0] | (records[1] << 32)
        self.history_index = (self.history_index + 1) % HISTORY_DEPTH

    def load(self, boundary):
        for lane in range(LANES):
            delay = self.delay[lane]
            self.lanes[lane].active[boundary] = DelaySet(delay >> 6, self.table[delay & 63])

    def run(self, frames):
        for _ in range(frames):
            self.run_frame()
        return self.frames


# DUMP STORE

def dump_words(result, part, lags):
    words = []
    for lane in (2 * part, 2 * part + 1):
        for j in range(lags):
            words.append((result.i16[lane][j] & 0xFFFF) | ((result.q16[lane][j] & 0xFFFF) << 16))
    return words


def dump_slots(lags):
    return DUMP_STORE_WORDS[lags] // (2 * lags)
