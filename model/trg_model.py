import math
import os

# SIZES
PMTS = 3
GAINS = 2
SEGMENTS = 3
WINDOW = 16
PAIRS = 8
TOT_SAMPLES = 120
MERGED_MIN = -(1 << 18)
MERGED_MAX = (1 << 18) - 1
LOST_MAX = 0xFFFF
OVER_RUN_MAX = 0xFFFF

# DCT-II COEFFICIENTS
COEFFICIENTS = {
    1: (509, 489, 451, 395, 324, 241, 148, 50),
    2: (501, 425, 284, 100, -100, -284, -425, -501),
    3: (489, 324, 50, -241, -451, -509, -395, -148),
    4: (472, 196, -196, -472, -472, -196, 196, 472),
    5: (451, 50, -395, -489, -148, 324, 509, 241),
    6: (425, -100, -501, -284, 284, 501, 100, -425),
}

# REGISTER ADDRESSES
CHIP_ID = 0x0000
CONTROL = 0x0001
STATUS = 0x0002
RELEASE = 0x0003
LOST = 0x0004
POST_DELAY = 0x0005
SAT_LEVEL = 0x0006
GAIN_RATIO = 0x0007
BASE_SHIFT = 0x0008
FREEZE_LIMIT = 0x0009
THRESHOLD = 0x000A
TOT_OCCUPANCY = 0x000D
SHAPE_MIN = 0x000E
SHAPE_LOWER = 0x0010
SHAPE_UPPER = 0x0018
PPS_COUNT = 0x0020
LAST_SECOND = 0x0021
CYCLE_COUNT = 0x0022
EVENT = 0x0030
BASELINE = 0x0040
TRACE = 0x8000


# TRACE DEPTH
# The build sets TRACE_WORDS to 512 or 1024. Every width that holds a word address or a word count follows from it.
TRACE_DEPTHS = (512, 1024)
MBIST_BACKGROUNDS = {
    512: (0x00000000, 0x55555555, 0x33333333, 0x0F0F0F0F, 0x00FF00FF, 0x0000FFFF),
    1024: (0x00000000, 0x55555555, 0x33333333, 0x0F0F0F0F),
}
MBIST_LIMIT = 50000
MARCH_OPERATIONS = 10


def default_trace_words():
    """TRACE_WORDS from the environment, as the build gives it, else 512."""
    return int(os.environ.get("TRACE_WORDS", "512"))


class Depth:
    """Trace depth of one build and the widths, fields and codes that follow from it."""

    def __init__(self, words=None):
        words = default_trace_words() if words is None else int(words)
        if words not in TRACE_DEPTHS:
            raise ValueError("TRACE_WORDS must be 512 or 1024, got %d" % words)
        self.words = words
        self.address_bits = words.bit_length() - 1
        self.count_bits = self.address_bits + 1
        derivative = words == 1024

        # EVENT_INFO_s: end address, word count, then the thr, tot and shape bits
        self.count_shift = self.address_bits
        self.types_shift = self.address_bits + self.count_bits

        # trace window: word, segment and PMT fields above 0x8000
        self.segment_shift = self.address_bits
        self.pmt_shift = self.address_bits + 2
        self.trace_end = TRACE + (PMTS << self.pmt_shift)

        # identification; IDCODE is version 1, the part number and manufacturer field 0
        self.chip_id = 0x54524732 if derivative else 0x54524731
        self.part = 0x7262 if derivative else 0x7261
        self.idcode = 1 << 28 | self.part << 12 | 1

        # memory test: request, busy, done, pass, nine fail flags, first SRAM, first address
        self.mbist_bits = 17 + self.address_bits
        self.backgrounds = MBIST_BACKGROUNDS[words]
        self.march_cycles = len(self.backgrounds) * MARCH_OPERATIONS * words

    def event_info(self, end_address, word_count, types):
        return end_address | word_count << self.count_shift | types << self.types_shift

    def trace_address(self, pmt, segment, word):
        return TRACE | pmt << self.pmt_shift | segment << self.segment_shift | word

    def trace_fields(self, address):
        offset = address - TRACE
        return offset >> self.pmt_shift, (offset >> self.segment_shift) & 3, offset & (self.words - 1)


# Writable registers: address, width, reset value. POST_DELAY is as wide as a word address, so its
# width comes from writable().
WRITABLE = {
    CONTROL: (7, 0),
    POST_DELAY: (None, 0),
    SAT_LEVEL: (12, 4095),
    GAIN_RATIO: (10, 512),
    BASE_SHIFT: (4, 6),
    FREEZE_LIMIT: (16, 256),
    THRESHOLD + 0: (18, 262143),
    THRESHOLD + 1: (18, 262143),
    THRESHOLD + 2: (18, 262143),
    TOT_OCCUPANCY: (7, 120),
    SHAPE_MIN: (16, 0),
}
for _k in range(5):
    WRITABLE[SHAPE_LOWER + _k] = (10, 0)
    WRITABLE[SHAPE_UPPER + _k] = (10, 0)


def writable(depth):
    table = dict(WRITABLE)
    table[POST_DELAY] = (depth.address_bits, 0)
    return table
    return table

# CONTROL BITS
THR_EN = 1 << 0
TOT_EN = 1 << 1
SHAPE_EN = 1 << 2
THR_3OF3 = 1 << 3
SHAPE_3OF3 = 1 << 4

# TYPE BITS
TYPE_THR = 1
TYPE_TOT = 2
TYPE_SHAPE = 4

# SAMPLE FLAG BITS
FLAG_THR = 1 << 6
FLAG_TOT = 1 << 7
FLAG_SHAPE = 1 << 8
FLAG_PIN_THRESHOLD = 1 << 9
FLAG_PIN_SHAPE = 1 << 10
FLAG_EVENT = 1 << 11
FLAG_LOST = 1 << 12
FLAG_GAP = 1 << 13


def window_step(lanes):
    if lanes not in (8, 12, 16):
        raise ValueError("LANES must be 8, 12 or 16, got %d" % lanes)
    return (144 * 400 + lanes * 1175 - 1) // (lanes * 1175)


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def coefficient_formula(k, i):
    return round(511 * math.cos((2 * i + 1) * k * math.pi / 32))


def dct(window):
    sums = [window[i] + window[15 - i] for i in range(PAIRS)]
    differences = [window[i] - window[15 - i] for i in range(PAIRS)]
    result = []
    for k in range(1, 7):
        pairs = differences if k % 2 else sums
        result.append(sum(c * v for c, v in zip(COEFFICIENTS[k], pairs)))
    return result


def shape_pass(coefficients, shape_min, lower, upper):
    """lower and upper hold the signed bounds of k = 2..6."""
    magnitude = abs(coefficients[0])
    if magnitude <= 256 * shape_min:
        return False
    sign = -1 if coefficients[0] < 0 else 1
    for index in range(5):
        corrected = sign * coefficients[index + 1]
        if not (lower[index] * magnitude <= 128 * corrected <= upper[index] * magnitude):
            return False
    return True


class SampleResult:
    __slots__ = ("n", "address", "segment", "high", "low", "x", "over", "saturated", "thr", "tot", "shape",
                 "types", "pin_threshold", "pin_shape", "event", "lost", "gap", "words", "counts", "dct")

    def flags(self):
        value = 0
        for p in range(PMTS):
            value |= self.over[p] << p
            value |= self.saturated[p] << (3 + p)
        value |= self.thr << 6
        value |= self.tot << 7
        value |= self.shape << 8
        value |= self.pin_threshold << 9
        value |= self.pin_shape << 10
        value |= self.event << 11
        value |= self.lost << 12
        value |= self.gap << 13
        value |= self.segment << 14
        return value


class Event:
    __slots__ = ("start", "segment", "types", "end", "end_address", "word_count")

    def __init__(self, start, segment, types):
        self.start = start
        self.segment = segment
        self.types = types
        self.end = None
        self.end_address = None
        self.word_count = None

    def copy(self):
        other = Event(self.start, self.segment, self.types)
        other.end = self.end
        other.end_address = self.end_address
        other.word_count = self.word_count
        return other

    def fields(self):
        return (self.start, self.segment, self.types, self.end, self.end_address, self.word_count)

    def info(self, depth):
        return depth.event_info(self.end_address, self.word_count, self.types)


class Datapath:
    """Merge, baselines, threshold, time over threshold and shape of every sample."""

    def __init__(self, lanes=12):
        self.step = window_step(lanes)
        self.n = 0
        self.baseline = [[0, 0] for _ in range(PMTS)]
        self.baseline_lag = [[[0, 0] for _ in range(PMTS)], [[0, 0] for _ in range(PMTS)]]
        self.over_run = [0] * PMTS
        self.window = [[0] * WINDOW for _ in range(PMTS)]
        self.over_history = [[0] * TOT_SAMPLES for _ in range(PMTS)]
        self.over_count = [0] * PMTS
        self.pending_decisions = []
        self.shape_decision = 0

    def clone(self):
        other = Datapath.__new__(Datapath)
        other.step = self.step
        other.n = self.n
        other.baseline = [list(pair) for pair in self.baseline]
        other.baseline_lag = [[list(pair) for pair in lag] for lag in self.baseline_lag]
        other.over_run = list(self.over_run)
        other.window = [list(w) for w in self.window]
        other.over_history = [list(h) for h in self.over_history]
        other.over_count = list(self.over_count)
        other.pending_decisions = list(self.pending_decisions)
        other.shape_decision = self.shape_decision
        return other

    def state(self):
        return (self.n, str(self.baseline), str(self.baseline_lag), tuple(self.over_run), str(self.window),
                str(self.over_history), tuple(self.over_count), tuple(self.pending_decisions),
                self.shape_decision)

    def sample(self, registers, high, low, gap=0):
        n = self.n
        result = SampleResult()
        result.n = n
        result.gap = 1 if gap and n > 0 else 0
        result.high = list(high)
        result.low = list(low)

        control = registers[CONTROL]
        sat_level = registers[SAT_LEVEL]
        ratio = registers[GAIN_RATIO]
        shift = min(registers[BASE_SHIFT], 12)
        freeze_limit = registers[FREEZE_LIMIT]
        subtracted = self.baseline_lag[0]

        # merge and threshold
        x = [0] * PMTS
        over = [0] * PMTS
        saturated = [0] * PMTS
        for p in range(PMTS):
            saturated[p] = 1 if high[p] >= sat_level else 0
            if n >= 2:
                difference_high = high[p] - (subtracted[p][0] >> 12)
                difference_low = low[p] - (subtracted[p][1] >> 12)
                x[p] = (difference_low * ratio) >> 4 if saturated[p] else difference_high
                assert MERGED_MIN <= x[p] <= MERGED_MAX
            over[p] = 1 if x[p] > registers[THRESHOLD + p] else 0

        # baseline update
        for p in range(PMTS):
            frozen = over[p] and self.over_run[p] < freeze_limit
            self.over_run[p] = min(self.over_run[p] + 1, OVER_RUN_MAX) if over[p] else 0
            for g, raw in enumerate((high[p], low[p])):
                if n == 0:
                    self.baseline[p][g] = raw << 12
                elif not frozen:
                    value = self.baseline[p][g]
                    self.baseline[p][g] = value + (((raw << 12) - value) >> shift)
        self.baseline_lag = [self.baseline_lag[1], [list(pair) for pair in self.baseline]]

        # coincidence
        thr = 1 if sum(over) >= (3 if control & THR_3OF3 else 2) else 0

        # time over threshold
        position = n % TOT_SAMPLES
        occupied = 0
        for p in range(PMTS):
            self.over_count[p] += over[p] - self.over_history[p][position]
            self.over_history[p][position] = over[p]
            if self.over_count[p] >= registers[TOT_OCCUPANCY]:
                occupied += 1
        tot = 1 if occupied >= max((control >> 5) & 3, 1) else 0

        # shape window
        for p in range(PMTS):
            self.window[p].pop(0)
            self.window[p].append(x[p])
        result.dct = None
        if (n + 1) % self.step == 0:
            lower = [signed(registers[SHAPE_LOWER + k], 10) for k in range(5)]
            upper = [signed(registers[SHAPE_UPPER + k], 10) for k in range(5)]
            evaluated = []
            passes = 0
            for p in range(PMTS):
                coefficients = dct(self.window[p])
                passed = shape_pass(coefficients, registers[SHAPE_MIN], lower, upper)
                passes += passed
                evaluated.append((coefficients, passed))
            decision = 1 if passes >= (3 if control & SHAPE_3OF3 else 2) else 0
            self.pending_decisions.append((n + 2 * self.step, decision))
            result.dct = evaluated
        while self.pending_decisions and self.pending_decisions[0][0] <= n:
            self.shape_decision = self.pending_decisions.pop(0)[1]
        shape = self.shape_decision

        # trigger pins
        thr_enabled = thr if control & THR_EN else 0
        tot_enabled = tot if control & TOT_EN else 0
        shape_enabled = shape if control & SHAPE_EN else 0
        result.pin_threshold = thr_enabled | tot_enabled
        result.pin_shape = shape_enabled
        result.types = thr_enabled * TYPE_THR | tot_enabled * TYPE_TOT | shape_enabled * TYPE_SHAPE

        result.x = x
        result.over = over
        result.saturated = saturated
        result.thr = thr
        result.tot = tot
        result.shape = shape
        result.counts = list(self.over_count)
        self.n = n + 1
        return result


class TraceBuffer:
    """Segments, events and the lost count, acting once per sample."""

    def __init__(self, keep_memory=True, depth=None):
        self.depth = Depth() if depth is None else depth
        self.full = [False] * SEGMENTS
        self.target = 0
        self.word_count = [0] * SEGMENTS
        self.memory = [[[None] * self.depth.words for _ in range(SEGMENTS)] for _ in range(PMTS)] \
            if keep_memory else None
        self.records = [None] * SEGMENTS
        self.pending = None
        self.previous_trig = 0
        self.lost = 0
        self.events = []

    def clone(self):
        """Copy without the SRAM contents, which only the sample results decide."""
        other = TraceBuffer(keep_memory=False, depth=self.depth)
        other.full = list(self.full)
        other.target = self.target
        other.word_count = list(self.word_count)
        other.records = list(self.records)
        other.pending = None if self.pending is None else self.pending.copy()
        other.previous_trig = self.previous_trig
        other.lost = self.lost
        other.events = list(self.events)
        return other

    def state(self):
        records = tuple(None if r is None else r.fields() for r in self.records)
        pending = None if self.pending is None else self.pending.fields()
        return (tuple(self.full), self.target, tuple(self.word_count), records, pending,
                self.previous_trig, self.lost, len(self.events))

    def release(self, mask):
        for s in range(SEGMENTS):
            if (mask >> s) & 1:
                self.full[s] = False

    def sample(self, post_delay, result):
        n = result.n
        types = result.types
        result.address = n % self.depth.words

        # event start, lost count, type accumulation
        rising = types and not self.previous_trig
        self.previous_trig = 1 if types else 0
        started = 0
        lost = 0
        if self.pending is not None:
            self.pending.types |= types
        elif rising:
            if sum(self.full) < 2:
                self.pending = Event(n, self.target, types)
                started = 1
            else:
                lost = 1
                self.lost = min(self.lost + 1, LOST_MAX)

        # trace write
        segment = self.target
        words = []
        for p in range(PMTS):
            word = result.high[p] | (result.low[p] << 12)
            word |= result.over[p] << 24
            word |= result.saturated[p] << 25
            word |= result.thr << 26
            word |= result.tot << 27
            word |= result.shape << 28
            word |= started << 29
            word |= result.gap << 31
            words.append(word)
            if self.memory is not None:
                self.memory[p][segment][result.address] = word
        self.word_count[segment] = min(self.word_count[segment] + 1, self.depth.words)

        # event close
        if self.pending is not None and n - self.pending.start >= post_delay:
            event = self.pending
            event.end = n
            event.end_address = result.address
            event.word_count = self.word_count[segment]
            self.full[segment] = True
            self.records[segment] = event
            self.events.append(event)
            self.pending = None
            for offset in (1, 2, 3):
                candidate = (segment + offset) % SEGMENTS
                if not self.full[candidate]:
                    self.target = candidate
                    self.word_count[candidate] = 0
                    break

        result.segment = segment
        result.event = started
        result.lost = lost
        result.words = words
        return result

    def valid_words(self, segment):
        """(address, [word per PMT]) of the valid words of a full segment, oldest first."""
        record = self.records[segment]
        first = record.end_address - record.word_count + 1
        words = []
        for offset in range(record.word_count):
            address = (first + offset) % self.depth.words
            words.append((address, [self.memory[p][segment][address] for p in range(PMTS)]))
        return words


class TriggerChip:
    """Sample-level model of trg_chip from reset on."""

    def __init__(self, lanes=12, keep_memory=True, trace_words=None):
        self.lanes = lanes
        self.depth = Depth(trace_words)
        self.writable = writable(self.depth)
        self.registers = {address: reset for address, (_, reset) in self.writable.items()}
        self.path = Datapath(lanes)
        self.buffer = TraceBuffer(keep_memory, self.depth)

    @property
    def n(self):
        return self.path.n

    def clone(self):
        other = TriggerChip.__new__(TriggerChip)
        other.lanes = self.lanes
        other.depth = self.depth
        other.writable = self.writable
        other.registers = dict(self.registers)
        other.path = self.path.clone()
        other.buffer = self.buffer.clone()
        return other

    def state(self):
        return (tuple(sorted(self.registers.items())), self.path.state(), self.buffer.state())

    # REGISTER ACCESS

    def write(self, address, data):
        data &= 0xFFFFFFFF
        if address == RELEASE:
            self.buffer.release(data & 7)
        elif address == LOST:
            self.buffer.lost = 0
        elif address in self.writable:
            width, _ = self.writable[address]
            self.registers[address] = data & ((1 << width) - 1)

    def read(self, address):
        buffer = self.buffer
        depth = self.depth
        if address == CHIP_ID:
            return depth.chip_id
        if address in self.writable:
            return self.registers[address]
        if address == STATUS:
            value = sum(1 << s for s in range(SEGMENTS) if buffer.full[s])
            value |= buffer.target << 3
            value |= (buffer.pending is not None) << 5
            value |= 1 << 6
            return value
        if address == LOST:
            return buffer.lost
        if EVENT <= address < EVENT + 4 * SEGMENTS and (address - EVENT) % 4 == 2:
            record = buffer.records[(address - EVENT) // 4]
            return record.info(depth) if record is not None else 0
        if BASELINE <= address < BASELINE + PMTS * GAINS:
            index = address - BASELINE
            return self.path.baseline[index // 2][index % 2]
        if TRACE <= address < depth.trace_end:
            p, s, w = depth.trace_fields(address)
            if s >= SEGMENTS or not buffer.full[s]:
                return 0
            word = buffer.memory[p][s][w]
            if word is None:
                raise ValueError("trace word at 0x%04x was never written" % address)
            return word
        if address in (PPS_COUNT, LAST_SECOND, CYCLE_COUNT) or EVENT <= address < EVENT + 4 * SEGMENTS:
            raise ValueError("register 0x%04x depends on cycle timing" % address)
        return 0

    # SAMPLE PROCESSING

    def sample(self, high, low, gap=0):
        result = self.path.sample(self.registers, high, low, gap)
        return self.buffer.sample(self.registers[POST_DELAY], result)


def run(config, stimulus, writes=(), lanes=12, chip=None, keep_memory=True, trace_words=None):
    """config: [(address, data)], stimulus: [(high[3], low[3], gap)],
    writes: [(sample, address, data)] applied before that sample."""
    if chip is None:
        chip = TriggerChip(lanes, keep_memory, trace_words)
        for address, data in config:
            chip.write(address, data)
    schedule = sorted(writes)
    results = []
    index = 0
    for high, low, gap in stimulus:
        while index < len(schedule) and schedule[index][0] <= chip.n:
            chip.write(schedule[index][1], schedule[index][2])
            index += 1
        results.append(chip.sample(high, low, gap))
    return chip, results


# MEMORY TEST
# March C-: up(w0); up(r0, w1); up(r1, w0); down(r0, w1); down(r1, w0); up(r0), where 1 stands for the
# background and 0 for its complement. Only the reads matter for the result.
MARCH_READS = ((1, "up", 0), (2, "up", 1), (3, "down", 0), (4, "down", 1), (5, "up", 0))
SRAMS = PMTS * SEGMENTS


def march_reads(depth):
    """(background, element, address, expected word) of every read, in the order the test makes them."""
    for background in depth.backgrounds:
        for element, direction, value in MARCH_READS:
            expected = background if value else ~background & 0xFFFFFFFF
            addresses = range(depth.words) if direction == "up" else range(depth.words - 1, -1, -1)
            for address in addresses:
                yield background, element, address, expected


def mbist_status(depth, faults=(), bridges=()):
    """MBIST register when done with the request still 1. A fault (sram, address, bit, value) reads that bit
    of that word as value, a bridge (sram, address, bit, source) reads bit source in bit as well. The first
    failing read gives the first SRAM and address, the lowest SRAM number where several fail in it."""
    by_address = {}
    for sram, address, bit, value in faults:
        if not (0 <= sram < SRAMS and 0 <= address < depth.words and 0 <= bit < 32 and value in (0, 1)):
            raise ValueError("fault %r does not fit the %d-word build" % ((sram, address, bit, value), depth.words))
        by_address.setdefault(address, []).append((sram, bit, lambda word, value=value: value))
    for sram, address, bit, source in bridges:
        if not (0 <= sram < SRAMS and 0 <= address < depth.words and 0 <= bit < 32 and 0 <= source < 32):
            raise ValueError("bridge %r does not fit the %d-word build" % ((sram, address, bit, source), depth.words))
        by_address.setdefault(address, []).append((sram, bit, lambda word, source=source: (word >> source) & 1))
    flags = 0
    first = None
    for _, _, address, expected in march_reads(depth):
        for sram, bit, read in sorted(by_address.get(address, ()), key=lambda fault: fault[0]):
            if (expected >> bit) & 1 != read(expected):
                flags |= 1 << sram
                if first is None:
                    first = (sram, address)
    status = 0b0101
    if first is None:
        return status | 1 << 3
    return status | flags << 4 | first[0] << 13 | first[1] << 17
