from collections import deque

# SIZES
TAPS = 8
PINS = 8
LANES = 16
PROFILES = 64
GROUP_TAPS = 4
TAP_BITS = 10
TAP_LIMIT = 511
TABLE_BITS = 12
MID_CODE = 128
LATENCY = 8
LMS_LATENCY = 14

# LMS ARITHMETIC
ACC_BITS = 24
ACC_FRACTION = 14
STEP_SHIFT = 16

# CAPTURE
SAMPLE_BITS = 12
SUM_BITS = 32
POINTS = 256
MAX_AVERAGE_SHIFT = 20


class CaptureRefused(Exception):
    pass


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def saturate(value, low, high):
    return max(low, min(high, value))


def check_range(name, value, low, high):
    if not low <= value <= high:
        raise ValueError(f"{name} {value} outside {low} to {high}")


# SYMBOLS

def level(symbol):
    a = 1 if symbol & 2 else -1
    b = 1 if symbol & 1 else -1
    return 2 * a + b


def read_tap(tap):
    check_range("tap", tap, -512, TAP_LIMIT)
    return -TAP_LIMIT if tap == -512 else tap


# PROFILE WORD

def pack_profile(taps, offsets, spare=0):
    count = len(taps)
    word = 0
    for k, tap in enumerate(taps):
        check_range("tap", tap, -512, TAP_LIMIT)
        word |= (tap & 0x3FF) << (TAP_BITS * k)
    spare_bits = 128 - TAP_BITS * count
    check_range("spare", spare, 0, (1 << spare_bits) - 1)
    word |= spare << (TAP_BITS * count)
    for i, offset in enumerate(offsets):
        check_range("offset", offset, -128, 127)
        word |= (offset & 0xFF) << (128 + 8 * i)
    return word


def profile_taps(word, count=TAPS):
    return [signed(word >> (TAP_BITS * k), TAP_BITS) for k in range(count)]


def profile_offsets(word):
    return [signed(word >> (128 + 8 * i), 8) for i in range(16)]


def replace_taps(word, taps):
    field = TAP_BITS * len(taps)
    kept = word & ~((1 << field) - 1)
    return kept | pack_profile(taps, [])


# FILTER

def fir_direct(taps, window):
    return sum(tap * level(symbol) for tap, symbol in zip(taps, window))


def group_tables(taps):
    tables = []
    for first in range(0, len(taps), GROUP_TAPS):
        group = taps[first:first + GROUP_TAPS]
        table = []
        for index in range(1 << len(group)):
            entry = 0
            for i, tap in enumerate(group):
                entry += tap if (index >> i) & 1 else -tap
            check_range("table entry", entry, -(1 << (TABLE_BITS - 1)), (1 << (TABLE_BITS - 1)) - 1)
            table.append(entry)
        tables.append(table)
    return tables


def fir_tables(tables, window):
    total = 0
    for g, table in enumerate(tables):
        a_index = 0
        b_index = 0
        for i, symbol in enumerate(window[GROUP_TAPS * g:GROUP_TAPS * (g + 1)]):
            a_index |= ((symbol >> 1) & 1) << i
            b_index |= (symbol & 1) << i
        total += 2 * table[a_index] + table[b_index]
    return total


def edge_code(y, offset):
    return saturate(MID_CODE + (y + 2) // 4 + offset, 0, 255)


def cycle_codes(previous, current, following, taps, offsets):
    """Codes of one valid cycle from its symbols and both neighbours (two-bit values)."""
    taps = [read_tap(tap) for tap in taps]
    tables = group_tables(taps)
    stream = list(previous) + list(current) + list(following)
    codes = []
    for lane in range(LANES):
        n = LANES + lane
        window = [stream[n + 2 - k] for k in range(len(taps))]
        y = fir_direct(taps, window)
        assert y == fir_tables(tables, window), "table sum differs from direct sum"
        offset = offsets[(stream[n - 1] << 2) | stream[n]]
        codes.append(edge_code(y, offset))
    return codes


# PIN

IDLE = (0,) * LANES


class Pin:
    """One pin from its input register to its DAC register, one call per core edge."""

    def __init__(self, taps=TAPS):
        check_range("TAPS", taps, 4, 10)
        self.taps_count = taps
        self.memory = [None] * PROFILES
        self.reset()

    def reset(self):
        self.last_select = None
        self.reload_pending = False
        self.active_profile = None
        self.active_taps = [0] * self.taps_count
        self.active_offsets = [0] * 16
        self.last_update = None
        self.pipeline = deque(maxlen=LATENCY + 1)

    # PROFILE MEMORY

    def write_profile(self, profile, word):
        self.memory[profile] = word
        self.clear_last_update(profile)

    def write_back(self, profile, taps):
        self.memory[profile] = replace_taps(self.stored_word(profile), taps)
        self.clear_last_update(profile)

    def clear_last_update(self, profile):
        if self.last_update is not None and self.last_update[0] == profile:
            self.last_update = None

    def stored_word(self, profile):
        word = self.memory[profile]
        if word is None:
            raise ValueError(f"profile {profile} was never written")
        return word

    def effective_taps(self, profile):
        if self.last_update is not None and self.last_update[0] == profile:
            return list(self.last_update[1])
        return profile_taps(self.stored_word(profile), self.taps_count)

    # ACTIVE TAP SET

    def load(self, profile):
        self.active_taps = self.effective_taps(profile)
        self.active_offsets = profile_offsets(self.stored_word(profile))
        self.active_profile = profile

    def update(self, profile, taps):
        if len(taps) != self.taps_count:
            raise ValueError("an update carries every tap")
        for tap in taps:
            check_range("updated tap", tap, -TAP_LIMIT, TAP_LIMIT)
        if profile == self.active_profile:
            self.active_taps = list(taps)
        self.last_update = (profile, tuple(taps))

    # CYCLE

    def step(self, valid, select, symbols, reload=False, update=None):
        """Register one input cycle and return the DAC codes of the cycle registered 7 edges earlier.

        An update, given as (profile, taps), reaches the tap set at the edge that sets the taps
        of this cycle, so it already applies to this cycle when its profile is active.
        """
        if len(symbols) != LANES:
            raise ValueError("a cycle has 16 symbols")
        if reload:
            self.reload_pending = True
        if valid:
            if self.last_select is None or select != self.last_select or self.reload_pending:
                self.load(select)
                self.reload_pending = False
            self.last_select = select

        # The load reads the last update as it stood before an update at the same edge.
        if update is not None:
            self.update(*update)

        if valid:
            entry = (True, tuple(symbols), tuple(self.active_taps), tuple(self.active_offsets))
        else:
            entry = (False, IDLE, None, None)
        self.pipeline.append(entry)
        return self.output()

    def output(self):
        depth = len(self.pipeline)
        if depth < LATENCY:
            return [MID_CODE] * LANES
        current = self.pipeline[depth - LATENCY]
        following = self.pipeline[depth - LATENCY + 1]
        previous = self.pipeline[depth - LATENCY - 1] if depth > LATENCY else (False, IDLE)
        valid, symbols, taps, offsets = current
        if not valid:
            return [MID_CODE] * LANES
        return cycle_codes(previous[1], symbols, following[1], taps, offsets)


# TOP PORTS

def bus_symbols(sym_bus, pin):
    return [(sym_bus >> (32 * pin + 2 * i)) & 3 for i in range(LANES)]


def bus_select(prof_bus, pin):
    return (prof_bus >> (6 * pin)) & 0x3F


def pack_symbols(symbols):
    return sum((symbol & 3) << (2 * i) for i, symbol in enumerate(symbols))


def pack_codes(codes_by_pin):
    bus = 0
    for pin, codes in enumerate(codes_by_pin):
        for lane, code in enumerate(codes):
            bus |= code << (128 * pin + 8 * lane)
    return bus


class Txffe:
    """All eight pins driven from the top pattern ports."""

    def __init__(self, taps=TAPS):
        self.pins = [Pin(taps) for _ in range(PINS)]

    def reset(self):
        for pin in self.pins:
            pin.reset()

    def step(self, pat_valid, pat_prof, pat_sym):
        codes = []
        for p, pin in enumerate(self.pins):
            codes.append(pin.step(pat_valid, bus_select(pat_prof, p), bus_symbols(pat_sym, p)))
        return pack_codes(codes)


# LMS ENGINE

def lms_seed(taps):
    return [read_tap(tap) << ACC_FRACTION for tap in taps]


def lms_point(accumulators, x, g, regressors, mu):
    check_range("x", x, -(1 << 15), (1 << 15) - 1)
    check_range("g", g, -(1 << 15), (1 << 15) - 1)
    check_range("mu", mu, 0, 255)
    limit = 1 << (ACC_BITS - 1)
    error = x - g
    result = []
    for accumulator, regressor in zip(accumulators, regressors, strict=True):
        check_range("r", regressor, -1024, 1023)
        step = (error * regressor * mu) >> STEP_SHIFT
        result.append(saturate(accumulator - step, -limit, limit - 1))
    return result


def lms_tap(accumulator):
    return saturate((accumulator + (1 << (ACC_FRACTION - 1))) >> ACC_FRACTION, -TAP_LIMIT, TAP_LIMIT)


def lms_sweep(taps, points, mu, passes=1, stop_after=None):
    """Updates and write-backs of one sweep, as ("update", taps) and ("write_back", taps).

    points holds (x, g, regressors) for points first to last. stop_after counts points over
    all passes and ends the sweep after that many, with a write-back.
    """
    if not points:
        raise ValueError("a sweep has at least one point")
    accumulators = lms_seed(taps)
    events = []
    done = 0
    for _ in range(max(passes, 1)):
        for x, g, regressors in points:
            accumulators = lms_point(accumulators, x, g, regressors, mu)
            rounded = [lms_tap(accumulator) for accumulator in accumulators]
            events.append(("update", rounded))
            done += 1
            if done == stop_after:
                events.append(("write_back", rounded))
                return events
        events.append(("write_back", rounded))
    return events


# CAPTURE AVERAGER

def sample_value(raw):
    return signed(raw, SAMPLE_BITS)


def eligible_samples(stream, settle, count):
    """Samples taken for one point from (cap_valid, cap_data) cycles counted after the phase change."""
    taken = [sample_value(data) for valid, data in stream[settle:] if valid]
    if len(taken) < count:
        raise ValueError("the stream ends before the point has its samples")
    return taken[:count]


def average(samples, n, m):
    """Accumulator sums after 2^m passes, samples[pass][point] being that point's samples."""
    if n + m > MAX_AVERAGE_SHIFT:
        raise CaptureRefused(f"n + m = {n + m} is above {MAX_AVERAGE_SHIFT}")
    if len(samples) != 1 << m:
        raise ValueError("one list of points per pass")
    count = 1 << n
    sums = [0] * len(samples[0])
    for one_pass in samples:
        for point, point_samples in enumerate(one_pass):
            if len(point_samples) < count:
                raise ValueError(f"point {point} has fewer than {count} samples")
            for sample in point_samples[:count]:
                check_range("sample", sample, -2048, 2047)
                sums[point] += sample
    for total in sums:
        check_range("sum", total, -(1 << (SUM_BITS - 1)), (1 << (SUM_BITS - 1)) - 1)
    return sums


def stage_value(total, n, m):
    total = signed(total, SUM_BITS)
    return saturate(total >> (n + m), -(1 << 15), (1 << 15) - 1)


def staged_word(values):
    word = 0
    for pin, value in enumerate(values):
        word |= (value & 0xFFFF) << (16 * pin)
    return word
