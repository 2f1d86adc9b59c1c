# Badlands-CTR reference model

import math
from dataclasses import dataclass, field, fields, replace

import numpy as np


# Frame structure
BODY = 3780
HEADER = {0: 420, 1: 595, 2: 945}
GENERATOR = {0: (8, (8, 6, 5, 1)), 1: (10, (10, 3)), 2: (9, (9, 4))}
SLOPE_FACTOR = {0: 63913, 1: 61356, 2: 56811}
CARRIER_FACTOR = {0: 639132, 1: 451152, 2: 284059}
SWEEP_WINDOWS = {0: 10, 1: 7, 2: 5}
BUFFER_SYMBOLS = 6144
READ_AHEAD = 32
POWER_WORDS = 512
PEAK_HOME = 256
WINDOW_OFFSET = 258
MISSED_LIMIT = 15
ALIGN_MU = 0x8000

# Frames leave once ten found headers lie within a quarter sample with none beyond it between them
SETTLED_ERROR = 1 << 14
SETTLED_HEADERS = 10
FADE_HEADERS = 4

# PN945 repeat check
REPEAT_SAMPLES = 1022
BALANCE_FACTOR = 4
OUTRANK_FACTOR = 2

# The second estimate measures the first one's residual, whose bias from the lane position is far smaller.
ESTIMATE_PASSES = 2
CHECK_NONE, CHECK_PENDING, CHECK_DONE = 0, 1, 2

COARSE, FINE, TRACKING = 0, 1, 2
STATE_NAMES = {COARSE: "coarse", FINE: "fine", TRACKING: "tracking"}

# Register map
ID, CONTROL, FREQ_INIT, STEP_INIT, SYMBOL_INIT = 0x00, 0x01, 0x02, 0x03, 0x04
TIMING_GAINS, CARRIER_GAINS, COARSE_THRESHOLD, TRACK_THRESHOLD = 0x05, 0x06, 0x07, 0x08
LOSS_LIMIT, APPLY = 0x09, 0x0F
ID_VALUE = 0x43545202
WRITABLE = (CONTROL, FREQ_INIT, STEP_INIT, SYMBOL_INIT, TIMING_GAINS, CARRIER_GAINS,
            COARSE_THRESHOLD, TRACK_THRESHOLD, LOSS_LIMIT)

# STATUS bits beside the state, configured and live fields
STATUS_ESTIMATED = 1 << 5
STATUS_CHECK_FRAME = 1 << 6

# Event kinds of the test cases
EV_ADDRESS, EV_DATA, EV_APPLY, EV_CORE_RESET, EV_RING_RESET = 0x01, 0x02, 0x03, 0x04, 0x05
EV_IDLE, EV_PACING, EV_MARK = 0x06, 0x07, 0x08

MASK16 = 0xFFFF
MASK24 = 0xFFFFFF
MASK32 = 0xFFFFFFFF
SEGMENT_SAMPLES = 1 << 14


def effective_mode(pn_mode):
    return 0 if pn_mode == 3 else pn_mode


def header_length(mode):
    return HEADER[mode]


def frame_length(mode):
    return HEADER[mode] + BODY


# Rounding and saturation

def rnd(x, k):
    half = 1 << (k - 1)
    if x >= 0:
        return (x + half) >> k
    return -((-x + half) >> k)


def sat(x, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, x))


def sat_unsigned(x, bits):
    return max(0, min((1 << bits) - 1, x))


def wrap(x, bits):
    x &= (1 << bits) - 1
    return x - (1 << bits) if x >> (bits - 1) else x


def rnd_array(x, k):
    x = np.asarray(x, dtype=np.int64)
    half = 1 << (k - 1)
    return np.where(x >= 0, (x + half) >> k, -((half - x) >> k))


def sat_array(x, bits):
    top = (1 << (bits - 1)) - 1
    return np.clip(x, -top - 1, top)


# Header sequences

def pn_chips(mode, count=None):
    stages, taps = GENERATOR[mode]
    if count is None:
        count = HEADER[mode]
    mask = (1 << stages) - 1
    register = mask
    chips = []
    for _ in range(count):
        chips.append((register >> (stages - 1)) & 1)
        feedback = 0
        for t in taps:
            feedback ^= (register >> (t - 1)) & 1
        register = ((register << 1) | feedback) & mask
    return chips


def lfsr_period(mode):
    stages, taps = GENERATOR[mode]
    mask = (1 << stages) - 1
    register = mask
    for period in range(1, 1 << stages):
        feedback = 0
        for t in taps:
            feedback ^= (register >> (t - 1)) & 1
        register = ((register << 1) | feedback) & mask
        if register == mask:
            return period
    return None


_CHIP_SIGNS = {}


def chip_signs(mode):
    # Each chip is held for two samples, +1 for chip 0 and -1 for chip 1.
    if mode not in _CHIP_SIGNS:
        chips = np.array(pn_chips(mode), dtype=np.int64)
        _CHIP_SIGNS[mode] = np.repeat(1 - 2 * chips, 2)
    return _CHIP_SIGNS[mode]


# Sine and cosine

QUARTER = [int(math.floor(2047 * math.sin(2 * math.pi * a / 1024) + 0.5)) for a in range(257)]


def table_entry(a):
    d, r = a >> 8, a & 255
    if d == 0:
        return QUARTER[r], QUARTER[256 - r]
    if d == 1:
        return QUARTER[256 - r], -QUARTER[r]
    if d == 2:
        return -QUARTER[r], -QUARTER[256 - r]
    return -QUARTER[256 - r], QUARTER[r]


SIN_TABLE = np.array([table_entry(a)[0] for a in range(1024)], dtype=np.int64)
COS_TABLE = np.array([table_entry(a)[1] for a in range(1024)], dtype=np.int64)


def table_address(phase):
    return (((phase & MASK32) + (1 << 21)) >> 22) & 1023


def sin_cos(phase):
    return table_entry(table_address(phase))


def rotate(x, y, phase, width):
    s, c = sin_cos(phase)
    return sat(rnd(x * c + y * s, 11), width), sat(rnd(y * c - x * s, 11), width)


def rotate_array(x, y, phase, width):
    phase = np.asarray(phase, dtype=np.int64) & MASK32
    a = ((phase + (1 << 21)) >> 22) & 1023
    s, c = SIN_TABLE[a], COS_TABLE[a]
    x = np.asarray(x, dtype=np.int64)
    y = np.asarray(y, dtype=np.int64)
    return (sat_array(rnd_array(x * c + y * s, 11), width),
            sat_array(rnd_array(y * c - x * s, 11), width))


def correlator_input(y):
    return sat(rnd(y, 4), 8)


# Interval accumulator

# The accumulator and step carry 8 fraction bits below mu's 16.
STEP_FRACTION = 8
INTERVAL_ONE = 1 << 24


def interval_mu(acc):
    # Take mu as the accumulator's top bits, floored: it is not a product, and
    # the floor moves the interval by less than 2^-16 of a sample.
    return np.minimum(MASK16, (INTERVAL_ONE - np.asarray(acc, dtype=np.int64)) >> 7)


def interval_step(acc, step):
    total = acc + step
    strobe = total >= INTERVAL_ONE
    mu = min(MASK16, (INTERVAL_ONE - acc) >> 7) if strobe else None
    return total & MASK24, strobe, mu


def step_phase(step):
    return sat_unsigned(rnd(step, STEP_FRACTION), 16)


# Farrow interpolator

def farrow(a, b, c, d, mu):
    v3 = -a + 3 * b - 3 * c + d
    v2 = 3 * a - 6 * b + 3 * c
    v1 = -2 * a - 3 * b + 6 * c - d
    h3 = rnd(v3 * mu, 16)
    h2 = rnd((v2 + h3) * mu, 16)
    h1 = rnd((v1 + h2) * mu, 16)
    y6 = 6 * b + h1
    return sat(rnd(y6 * 10923, 18), 10)


def farrow_array(a, b, c, d, mu):
    v3 = -a + 3 * b - 3 * c + d
    v2 = 3 * a - 6 * b + 3 * c
    v1 = -2 * a - 3 * b + 6 * c - d
    h3 = rnd_array(v3 * mu, 16)
    h2 = rnd_array((v2 + h3) * mu, 16)
    h1 = rnd_array((v1 + h2) * mu, 16)
    y6 = 6 * b + h1
    return sat_array(rnd_array(y6 * 10923, 18), 10)


# Correlator lanes and power

def lane_correlation(c_i, c_q, mode):
    """Correlate 2H correlator inputs (sequences of cI and cQ) against the header."""
    signs = chip_signs(mode)
    c_i = np.asarray(c_i, dtype=np.int64)
    c_q = np.asarray(c_q, dtype=np.int64)
    return int(signs @ (c_i + c_q)), int(signs @ (c_q - c_i))


def window_correlations(sums, differences, starts, mode):
    signs = chip_signs(mode)
    length = len(signs)
    starts = np.asarray(starts, dtype=np.int64)
    a_i = np.empty(len(starts), dtype=np.int64)
    a_q = np.empty(len(starts), dtype=np.int64)
    offsets = np.arange(length, dtype=np.int64)
    chunk = max(1, 400000 // length)
    for first in range(0, len(starts), chunk):
        index = starts[first:first + chunk, None] + offsets[None, :]
        a_i[first:first + chunk] = sums[index].astype(np.int64) @ signs
        a_q[first:first + chunk] = differences[index].astype(np.int64) @ signs
    return a_i, a_q


def power(a_i, a_q):
    return rnd(a_i, 4) ** 2 + rnd(a_q, 4) ** 2


def power_array(a_i, a_q):
    return rnd_array(a_i, 4) ** 2 + rnd_array(a_q, 4) ** 2


def average(old, new):
    return old + rnd(new - old, 2)


# Peak refinement divider

def refine(previous, peak, following):
    num = following - previous
    den = 2 * (2 * peak - following - previous)
    if den <= 0:
        return 128 * ((num > 0) - (num < 0))
    magnitude = min(128, (abs(num) * 256) // den)
    return -magnitude if num < 0 else magnitude


def peak_lane(powers, averages):
    averaged = int(np.argmax(averages))
    best = max(averaged - 1, 0)
    for lane in range(best + 1, min(averaged + 2, len(powers))):
        if powers[lane] > powers[best]:
            best = lane
    return best


def peak_refinement(powers, kp):
    """Refinement of the peak lane kp from this frame's powers; 0 at the first and last lane."""
    if kp == 0 or kp == len(powers) - 1:
        return 0
    return refine(int(powers[kp - 1]), int(powers[kp]), int(powers[kp + 1]))


def origin_step(peak_relative, delta):
    fine_position = 256 * peak_relative + delta
    if fine_position >= 256 * (PEAK_HOME + 1):
        return 1
    if fine_position <= 256 * (PEAK_HOME - 1):
        return -1
    return 0


def count_missed(missed, peak_power, track_threshold):
    if peak_power >= track_threshold:
        return 0
    return min(MISSED_LIMIT, missed + 1)


# Coarse sweep

def sweep_plan(mode, lanes):
    """Windows per sweep frame J, sweep frames K and the q at which the result is final."""
    F = frame_length(mode)
    H = header_length(mode)
    windows = SWEEP_WINDOWS[mode]
    frames = -(-(2 * F - (windows - 1) * 2 * H) // lanes)
    done = windows * 2 * H - 2 * F + frames * lanes + 64
    return windows, frames, done


def sweep_window_starts(mode, lanes):
    """Offsets from the sweep start of every window's first sample, in search order, and their positions q."""
    F = frame_length(mode)
    H = header_length(mode)
    windows, frames, _ = sweep_plan(mode, lanes)
    b = np.arange(frames, dtype=np.int64)[:, None, None]
    j = np.arange(windows, dtype=np.int64)[None, :, None]
    k = np.arange(lanes, dtype=np.int64)[None, None, :]
    positions = (b * lanes + k + j * 2 * H).ravel() % (2 * F)
    offsets = (b * 2 * F + b * lanes + k + j * 2 * H).ravel()
    return offsets, positions


def alignment_sample(best_position, done_sample, sweep_start, mode):
    """First sample after the result whose q is one past the best position."""
    period = 2 * frame_length(mode)
    target = (best_position + 1) % period
    q = (done_sample - sweep_start) % period
    wait = (target - q) % period
    return done_sample + (wait if wait else period)


def aligning_strobe(strobe_samples, strobe_mu, align_sample):
    """Position in the list of the strobe that becomes symbol 0, or None.

    That is the strobe at the alignment sample when its mu is at least 0x8000,
    and otherwise the first strobe at a later sample.
    """
    strobe_samples = np.asarray(strobe_samples)
    strobe_mu = np.asarray(strobe_mu)
    hits = np.flatnonzero(((strobe_samples == align_sample) & (strobe_mu >= ALIGN_MU))
                          | (strobe_samples > align_sample))
    return int(hits[0]) if len(hits) else None


# Fine search and tracking windows

def fine_frames(lanes):
    return -(-POWER_WORDS // lanes)


def fine_base(m, lanes):
    return min((m - 1) * lanes, POWER_WORDS - lanes)


def fine_window_start(reference, mode, m, lanes):
    return reference + 2 * frame_length(mode) + fine_base(m, lanes) - WINDOW_OFFSET


def tracking_window_start(reference, mode, origin, lanes):
    return reference + 2 * frame_length(mode) + PEAK_HOME - lanes // 2 + origin - WINDOW_OFFSET


def window_end(start, mode, lanes):
    return start + lanes - 1 + 2 * header_length(mode) - 1


def fine_average(memory, positions, powers):
    """Average each lane's power into the entry of its position; positions outside 0 .. 511 are dropped."""
    for u, value in zip(positions, powers):
        if 0 <= u < POWER_WORDS:
            memory[u] = average(int(memory[u]), int(value))


def tracking_average(memory, relative, powers, shift, first):
    """Average each lane's power into address r from the old entry at r + D; returns the new averages."""
    old = memory.copy()
    averages = np.empty(len(powers), dtype=np.int64)
    for k, (r, value) in enumerate(zip(relative, powers)):
        averages[k] = int(value) if first else average(int(old[(int(r) + shift) % POWER_WORDS]), int(value))
        memory[int(r) % POWER_WORDS] = averages[k]
    return averages


def fine_threshold(track_threshold):
    # Each position was averaged once from zero, so it holds about a quarter of its power.
    return track_threshold // 4


def tracking_entry(peak, mode):
    """Symbol index taken by the strobe that ends the last fine frame, and the window origin."""
    k = (peak - PEAK_HOME) // 2
    return (-k) % frame_length(mode), peak - PEAK_HOME - 2 * k


# CORDIC vectoring

ARCTAN = [int(math.floor(65536 * math.atan(2.0 ** -i) / (2 * math.pi) + 0.5)) for i in range(16)]


def cordic(a_i, a_q):
    x, y, z = a_i, a_q, 0
    if x < 0:
        x, y, z = -x, -y, 0x8000
    for i in range(16):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + ARCTAN[i]
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - ARCTAN[i]
    return z & MASK16


# Loop filters

def timing_error(peak_position, delta, muref):
    e = (peak_position - PEAK_HOME) * 65536 + 256 * delta + 32768 - muref
    return e, max(-131071, min(131071, e))


def timing_filter(tint, ec, kp, ki):
    # The integrator and the step share one scale, 24 bits with 8 fraction bits.
    tint = sat_unsigned(tint - rnd(ec * ki, 12), 24)
    step = sat_unsigned(tint - rnd(ec * kp, 12), 24)
    return tint, step


def carrier_filter(cint, difference, kp, ki):
    cint = (cint + rnd(difference * ki, 4)) & MASK32
    word = (cint + rnd(difference * kp, 4)) & MASK32
    return cint, word


def body_slope(difference, mode):
    return rnd(difference * SLOPE_FACTOR[mode], 12)


def half_window(sums, differences, start, mode):
    """Partial sums (B_I, B_Q) of the window starting at the sample, over its first H samples."""
    H = HEADER[mode]
    signs = chip_signs(mode)[:H]
    return (int(sums[start:start + H].astype(np.int64) @ signs),
            int(differences[start:start + H].astype(np.int64) @ signs))


def carrier_estimate(cint, half_i, half_q, a_i, a_q, mode):
    """Phases of both window halves, their wrapped difference e_f and the new integrator."""
    first = cordic(half_i, half_q)
    second = cordic(a_i - half_i, a_q - half_q)
    error = wrap(second - first, 16)
    return first, second, error, (cint + rnd(error * CARRIER_FACTOR[mode], 12)) & MASK32


def estimate_lanes(lanes):
    """The central lanes that keep half sums until the carrier estimate."""
    return lanes // 2 - 1, lanes // 2, lanes // 2 + 1


# PN945 repeat check

def repeat_balance(half_i, half_q, a_i, a_q):
    """-1 when the window lies on the repeat after the header, +1 before it, 0 when balanced.

    The header fills both halves of its window alike at any carrier offset,
    while a window 511 chips late matches the repeat in its first half only
    and a window 511 chips early in its second half only.
    """
    first = power(half_i, half_q)
    second = power(a_i - half_i, a_q - half_q)
    if first > BALANCE_FACTOR * second:
        return -1
    if second > BALANCE_FACTOR * first:
        return 1
    return 0


def best_pair(powers, positions):
    """Largest sum of two adjacent lanes' powers and the position of the stronger lane of that pair."""
    powers = np.asarray(powers, dtype=np.int64)
    pairs = powers[:-1] + powers[1:]
    k = int(np.argmax(pairs))
    stronger = k if powers[k] >= powers[k + 1] else k + 1
    return int(pairs[k]), int(positions[stronger])


def outranks(candidate, tracked):
    return OUTRANK_FACTOR * candidate >= tracked


def body_phase(theta, slope, j, mode):
    if j < HEADER[mode]:
        return (theta << 16) & MASK32
    return ((theta << 16) + slope * (j - HEADER[mode] // 2)) & MASK32


# Configuration

@dataclass
class Config:
    pn_mode: int = 0
    start_state: int = COARSE
    restart: int = 0
    freq_init: int = 0
    step_init: int = 0x8000
    acc_init: int = 0
    symbol_init: int = 0
    timing_kp: int = 31
    timing_ki: int = 3
    carrier_kp: int = 16
    carrier_ki: int = 32
    coarse_threshold: int = 0x400000
    track_threshold: int = 0x400000
    loss_limit: int = 4

    @classmethod
    def from_registers(cls, registers):
        control = registers[CONTROL]
        return cls(
            pn_mode=control & 3,
            start_state=(control >> 2) & 3,
            restart=(control >> 4) & 1,
            freq_init=registers[FREQ_INIT] & MASK32,
            step_init=registers[STEP_INIT] & MASK16,
            acc_init=(registers[STEP_INIT] >> 16) & MASK16,
            symbol_init=registers[SYMBOL_INIT] & 0x1FFF,
            timing_kp=registers[TIMING_GAINS] & 0xFF,
            timing_ki=(registers[TIMING_GAINS] >> 8) & 0xFF,
            carrier_kp=registers[CARRIER_GAINS] & 0xFF,
            carrier_ki=(registers[CARRIER_GAINS] >> 8) & 0xFF,
            coarse_threshold=registers[COARSE_THRESHOLD] & MASK32,
            track_threshold=registers[TRACK_THRESHOLD] & MASK32,
            loss_limit=registers[LOSS_LIMIT] & 0xF,
        )

    def registers(self):
        return {
            CONTROL: self.pn_mode | (self.start_state << 2) | (self.restart << 4),
            FREQ_INIT: self.freq_init & MASK32,
            STEP_INIT: (self.step_init & MASK16) | ((self.acc_init & MASK16) << 16),
            SYMBOL_INIT: self.symbol_init & 0x1FFF,
            TIMING_GAINS: self.timing_kp | (self.timing_ki << 8),
            CARRIER_GAINS: self.carrier_kp | (self.carrier_ki << 8),
            COARSE_THRESHOLD: self.coarse_threshold,
            TRACK_THRESHOLD: self.track_threshold,
            LOSS_LIMIT: self.loss_limit,
        }


RESET_REGISTERS = {ID: ID_VALUE, **Config().registers()}


class Ring:
    def __init__(self):
        self.reset()

    def reset(self):
        self.values = dict(RESET_REGISTERS)
        self.address = None

    def write(self, address, data):
        if address in WRITABLE:
            self.values[address] = data & MASK32

    def config(self):
        return Config.from_registers(self.values)


# Records kept for the east port and the trace

@dataclass
class Frame:
    index: int
    era: int
    epoch: int
    mode: int
    nref: int
    muref: int
    first_strobe: int
    buffer_position: int = 0
    state: int = COARSE
    cut: bool = False
    tracked: bool = False
    run_first: bool = False
    found: bool = None
    sent: bool = False
    fine_frame: int = None
    window_start: int = None
    window_end: int = None
    positions: tuple = None
    origin: int = None
    delta_origin: int = None
    peak_relative: int = None
    peak_power: int = None
    peak_raw: int = None
    peak_previous: int = None
    peak_next: int = None
    peak_edge: bool = None
    delta: int = None
    timing_error: int = None
    timing_error_clamped: int = None
    theta: int = None
    difference: int = None
    slope: int = None
    slope_held: bool = False
    half_i: int = None
    half_q: int = None
    theta_first: int = None
    theta_second: int = None
    carrier_error: int = None
    estimated: bool = False
    after_estimate: bool = False
    settled: bool = False
    balance: int = None
    check: bool = False
    check_side: int = None
    check_tracked: int = None
    check_powers: tuple = None
    check_positions: tuple = None
    moved: bool = False
    estimate_frame: bool = False
    estimate_pass: int = None
    step: int = None
    freq_word: int = None
    tint: int = None
    cint: int = None
    missed: int = None
    next_origin: int = None
    fine_peak: int = None
    fine_power: int = None
    entry_index: int = None
    header_a_i: int = None
    header_a_q: int = None
    step_in_effect: int = None
    freq_in_effect: int = None

    def summary(self):
        parts = [f"frame {self.index:3d}", STATE_NAMES[self.state], f"pn{HEADER[self.mode]}",
                 f"nref {self.nref}", f"muref {self.muref:#06x}"]
        if self.fine_frame is not None:
            parts.append(f"fine {self.fine_frame}")
        if self.peak_relative is not None:
            parts.append(f"rp {self.peak_relative} o {self.origin} delta {self.delta} "
                         f"e {self.timing_error_clamped} theta {self.theta:#06x} step {self.step:#08x} "
                         f"f {self.freq_word:#010x}")
            parts.append("found" if self.found else "missed")
            if self.run_first:
                parts.append("first")
            if self.carrier_error is not None:
                parts.append(f"e_f {self.carrier_error}" + ("" if self.estimated else " unused"))
            if self.balance is not None:
                parts.append({-1: "late", 0: "balanced", 1: "early"}[self.balance])
            if self.slope is not None:
                parts.append(f"slope {self.slope}" + (" held" if self.slope_held else ""))
        if self.check:
            side = "before" if self.check_side < 0 else "after"
            parts.append(f"check {side}, pairs {self.check_powers[0]} and {self.check_powers[1]} at "
                         f"{self.check_positions[0]} and {self.check_positions[1]} against {self.check_tracked}")
            if self.moved:
                parts.append(f"moved, strobe ending the frame takes index {self.entry_index}")
        if self.fine_peak is not None:
            parts.append(f"fine peak {self.fine_peak} avg {self.fine_power}")
        if self.settled:
            parts.append("settled")
        if self.sent:
            parts.append("sent")
        if self.cut:
            parts.append("cut")
        return " ".join(parts)


@dataclass
class Sweep:
    start: int
    mode: int
    done_sample: int
    best_power: int = None
    best_position: int = None
    found: bool = None
    align_sample: int = None


@dataclass
class Result:
    symbols: np.ndarray
    frames: list
    sweeps: list
    strobe_sample: np.ndarray
    strobe_mu: np.ndarray
    strobe_index: np.ndarray
    strobe_i: np.ndarray
    strobe_q: np.ndarray
    notes: list = field(default_factory=list)


SYMBOL_FIELDS = [("trigger", np.int64), ("frame_start", np.int64), ("header", np.int64),
                 ("pn", np.int64), ("i", np.int64), ("q", np.int64), ("frame", np.int64)]


class Model:
    def __init__(self, lanes=32, log=None, estimate=True):
        if lanes % 2 or not 2 <= lanes <= 256:
            raise ValueError("lane count must be even")
        self.lanes = lanes
        self.log = log

        # Leave out the carrier estimate only to show what it prevents
        self.estimate = estimate

    # Run a whole case

    def run(self, samples_i, samples_q, events=()):
        self.samples_i = np.asarray(samples_i, dtype=np.int64)
        self.samples_q = np.asarray(samples_q, dtype=np.int64)
        total = len(self.samples_i)
        self.sums = np.zeros(total + 1, dtype=np.int16)
        self.differences = np.zeros(total + 1, dtype=np.int16)
        self.ring = Ring()
        self.frames = []
        self.sweeps = []
        self.notes = []
        self.era = -1
        self.epoch = 0
        self.era_ends = []
        self.strobe_count = 0
        self.strobe_parts = []
        self.n = 0
        self._core_reset()

        events = sorted(events, key=lambda e: e[0])
        pointer = 0
        while True:
            while pointer < len(events) and events[pointer][0] <= self.n:
                self._event(*events[pointer])
                pointer += 1
            if self.n >= total:
                break
            limit = total
            if pointer < len(events):
                limit = min(limit, events[pointer][0])
            if self.actions:
                limit = min(limit, min(a[0] for a in self.actions) + 1)
            limit = max(min(limit, self.n + SEGMENT_SAMPLES), self.n + 1)
            self._advance(limit)
            self._run_actions()

        self.era_ends.append(self.strobe_count)
        return self._result()

    # Events

    def _event(self, sample, kind, argument):
        if kind == EV_ADDRESS:
            self.ring.address = argument & 0xFF
        elif kind == EV_DATA:
            if self.ring.address is not None:
                self.ring.write(self.ring.address, argument)
        elif kind == EV_APPLY:
            self._apply(self.ring.config())
        elif kind == EV_CORE_RESET:
            self.era_ends.append(self.strobe_count)
            self._core_reset()
        elif kind == EV_RING_RESET:
            self.ring.reset()
        elif kind in (EV_IDLE, EV_PACING, EV_MARK):
            pass
        else:
            raise ValueError(f"unknown event kind {kind:#x} at sample {sample}")

    def _note(self, text):
        self.notes.append((self.n, text))
        if self.log:
            self.log(f"sample {self.n}: {text}")

    def _core_reset(self):
        self.era += 1
        self.era_start = self.strobe_count
        self.config = Config()
        self.configured = False
        self.history_i = np.zeros(3, dtype=np.int64)
        self.history_q = np.zeros(3, dtype=np.int64)
        self.memory = np.zeros(POWER_WORDS, dtype=np.int64)
        self._restart(Config(), reason="core reset")

    def _apply(self, config):
        restart = config.restart or effective_mode(config.pn_mode) != self.mode
        self.configured = True
        self.config = replace(self.config, timing_kp=config.timing_kp, timing_ki=config.timing_ki,
                              carrier_kp=config.carrier_kp, carrier_ki=config.carrier_ki,
                              coarse_threshold=config.coarse_threshold,
                              track_threshold=config.track_threshold, loss_limit=config.loss_limit)

        # Let a later apply replace a restart that still waits
        if not restart:
            if self.deferred is not None:
                self._note("waiting restart replaced by an apply without restart")
            self.deferred = None
        elif self.state == TRACKING:
            self.deferred = config
            self._note("restart waits for the next frame start")
        else:
            self._restart(config, reason="apply")

    def _restart(self, config, reason):
        self.epoch += 1
        self.config = replace(config)
        self.mode = effective_mode(config.pn_mode)
        self.phi = 0
        self.acc = (config.acc_init & MASK16) << STEP_FRACTION
        self.step = (config.step_init & MASK16) << STEP_FRACTION
        self.tint = (config.step_init & MASK16) << STEP_FRACTION
        self.freq = config.freq_init & MASK32
        self.cint = config.freq_init & MASK32
        self.last_index = (config.symbol_init - 1) % frame_length(self.mode)
        self.pending_words = None
        self.pending_coarse = False
        self.deferred = None
        self.actions = []
        self.align_from = None
        self.entry_index = None
        self.entry_origin = None
        self.reference = None
        self.fine_frame = None
        self.origin = 0
        self.first_tracking = True
        self.last_tracked = None
        self.missed = 0
        self._new_run()
        start = config.start_state if config.start_state in (FINE, TRACKING) else COARSE
        self.state = start
        if start == COARSE:
            self._start_sweep(self.n)
        elif start == FINE:
            self.memory[:] = 0
        self._note(f"restart ({reason}) into {STATE_NAMES[start]}, pn{HEADER[self.mode]}")

    def _new_run(self):
        self.last_slope = 0
        self.est_done = False
        self.estimates = 0
        self.close_count = 0
        self.timing_settled = False
        self.check_state = CHECK_NONE
        self.check_side = None
        self.check_tracked = None
        self.checking = False

    def status_flags(self):
        """STATUS bits 5 and 6 as the core holds them now."""
        return (STATUS_ESTIMATED if self.est_done else 0) | (STATUS_CHECK_FRAME if self.checking else 0)

    # Sample processing

    def _advance(self, limit):
        n0 = self.n
        count = limit - n0
        positions = np.arange(count, dtype=np.int64)
        acc_before = (self.acc + self.step * positions) & MASK24
        strobe = np.flatnonzero(acc_before + self.step >= INTERVAL_ONE)
        mu = interval_mu(acc_before[strobe])
        index = (self.last_index + 1 + np.arange(len(strobe), dtype=np.int64)) % frame_length(self.mode)
        renumbered = self._renumber(strobe + n0, mu, index)

        # Stop after the first frame start or renumbered strobe
        stops = np.flatnonzero(index == 0).tolist()
        if renumbered is not None:
            stops.append(renumbered)
        last = min(stops) if stops else None
        if last is not None:
            count = int(strobe[last]) + 1
            strobe = strobe[:last + 1]
            index = index[:last + 1]
            mu = mu[:last + 1]
            positions = positions[:count]
            acc_before = acc_before[:count]

        # Derotate
        phase = (self.phi + self.freq * positions) & MASK32
        y_i, y_q = rotate_array(self.samples_i[n0:n0 + count], self.samples_q[n0:n0 + count], phase, 12)
        c_i = sat_array(rnd_array(y_i, 4), 8)
        c_q = sat_array(rnd_array(y_q, 4), 8)
        self.sums[n0:n0 + count] = c_i + c_q
        self.differences[n0:n0 + count] = c_q - c_i

        # Interpolate
        extended_i = np.concatenate([self.history_i, y_i])
        extended_q = np.concatenate([self.history_q, y_q])
        s_i = farrow_array(extended_i[strobe], extended_i[strobe + 1], extended_i[strobe + 2],
                           extended_i[strobe + 3], mu)
        s_q = farrow_array(extended_q[strobe], extended_q[strobe + 1], extended_q[strobe + 2],
                           extended_q[strobe + 3], mu)
        if len(strobe):
            self.strobe_parts.append((strobe + n0, mu, index, s_i, s_q))

        # Update the running state
        self.phi = (self.phi + self.freq * count) & MASK32
        self.acc = (self.acc + self.step * count) & MASK24
        if len(index):
            self.last_index = int(index[-1])
        self.history_i = extended_i[-3:].copy()
        self.history_q = extended_q[-3:].copy()
        self.strobe_count += len(strobe)
        self.n = n0 + count
        if last is None:
            return

        # Act on the last strobe of the segment
        aligned = False
        if last == renumbered and self.align_from is not None:
            self.align_from = None
            aligned = True
        elif last == renumbered:
            self._enter_tracking()
        if index[-1] == 0:
            self._frame_start(n0 + int(strobe[-1]), int(mu[-1]), self.strobe_count - 1, aligned)

    def _renumber(self, strobe_samples, mu, index):
        """Renumber the strobes from the one that aligns the frame counter or enters tracking."""
        if self.align_from is not None:
            renumbered = aligning_strobe(strobe_samples, mu, self.align_from)
            first_index = 0
        elif self.entry_index is not None:
            natural_starts = np.flatnonzero(index == 0)
            renumbered = int(natural_starts[0]) if len(natural_starts) else None
            first_index = self.entry_index
        else:
            return None
        if renumbered is not None:
            count = len(index) - renumbered
            index[renumbered:] = (first_index + np.arange(count, dtype=np.int64)) % frame_length(self.mode)
        return renumbered

    def _run_actions(self):
        while True:
            due = [a for a in self.actions if a[0] < self.n]
            if not due:
                return
            action = min(due, key=lambda a: a[0])
            self.actions.remove(action)
            action[1](*action[2])

    # Frame starts

    def _frame_start(self, sample, mu, strobe, aligned):
        frame = Frame(index=len(self.frames), era=self.era, epoch=self.epoch, mode=self.mode,
                      nref=sample, muref=mu, first_strobe=strobe,
                      buffer_position=(strobe - self.era_start) % BUFFER_SYMBOLS, state=self.state)
        self.frames.append(frame)
        self.checking = False

        # Run a waiting restart after this sample
        if self.deferred is not None:
            frame.cut = True
            self._restart(self.deferred, reason="deferred apply")
            return

        # Load the loop words and a state change decided in the last frame
        if self.pending_words is not None:
            self.step, self.freq = self.pending_words
            self.pending_words = None
        if self.pending_coarse:
            self.pending_coarse = False
            self._start_sweep(sample + 1)
            self._note("lock lost or fine search failed, coarse sweep")
        if aligned:
            self.state = FINE
            self.reference = None
            self.memory[:] = 0
            self._note("frame counter aligned, fine search")
        frame.state = self.state
        frame.step_in_effect = self.step
        frame.freq_in_effect = self.freq

        # Schedule this frame's windows from the frame before it
        reference = self.reference
        self.reference = frame
        if self.state == FINE:
            self.fine_frame = 0 if reference is None else self.fine_frame + 1
            frame.fine_frame = self.fine_frame
            if reference is not None:
                start = fine_window_start(reference.nref, self.mode, self.fine_frame, self.lanes)
                self._schedule(frame, start, self._fine_frame)
        elif self.state == TRACKING and reference is not None:
            frame.origin = self.origin
            frame.tracked = True
            frame.after_estimate = self.est_done
            start = tracking_window_start(reference.nref, self.mode, self.origin, self.lanes)
            if self.check_state == CHECK_PENDING:
                self._schedule_check(frame, start)
            else:
                self._schedule(frame, start, self._tracking_frame)

            # Send only frames whose bodies follow the carrier estimate and the settled timing
            if reference.tracked and reference.found and reference.after_estimate and reference.settled:
                reference.sent = True

    def _schedule(self, frame, start, handler):
        frame.window_start = start
        frame.window_end = window_end(start, frame.mode, self.lanes)
        self.actions.append((frame.window_end, handler, (frame,)))

    def _schedule_check(self, frame, start):
        frame.check = True
        frame.found = False
        frame.check_side = self.check_side
        frame.check_tracked = self.check_tracked
        self.checking = True
        frame.window_start = start - REPEAT_SAMPLES
        frame.window_end = window_end(start + REPEAT_SAMPLES, frame.mode, self.lanes)
        self.actions.append((frame.window_end, self._check_frame, (frame, start)))

    def _lanes(self, frame):
        starts = frame.window_start + np.arange(self.lanes, dtype=np.int64)
        if starts[0] < 0:
            raise ValueError("correlator window before the first sample")
        a_i, a_q = window_correlations(self.sums, self.differences, starts, frame.mode)
        positions = starts - frame.nref + WINDOW_OFFSET
        return a_i, a_q, power_array(a_i, a_q), positions

    # Fine search

    def _fine_frame(self, frame):
        a_i, a_q, powers, positions = self._lanes(frame)
        frame.positions = (int(positions[0]), int(positions[-1]))
        fine_average(self.memory, positions, powers)
        if frame.fine_frame < fine_frames(self.lanes):
            return

        # Take the fine peak over all positions
        peak = int(np.argmax(self.memory))
        frame.fine_peak = peak
        frame.fine_power = int(self.memory[peak])
        if frame.fine_power < fine_threshold(self.config.track_threshold):
            self.pending_coarse = True
            return
        self.entry_index, self.entry_origin = tracking_entry(peak, frame.mode)
        frame.entry_index = self.entry_index
        self._note(f"fine peak {peak}, strobe ending the frame takes index {self.entry_index}")

    def _enter_tracking(self):
        self.state = TRACKING
        self.origin = self.entry_origin
        self.entry_index = None
        self.entry_origin = None
        self.reference = None
        self.first_tracking = True
        self.last_tracked = None
        self.missed = 0
        self._new_run()
        self._note(f"tracking with origin {self.origin}")

    # Tracking

    def _tracking_frame(self, frame):
        a_i, a_q, powers, positions = self._lanes(frame)
        frame.positions = (int(positions[0]), int(positions[-1]))
        origin = frame.origin
        first = self.first_tracking
        frame.run_first = first
        shift = 0 if first else origin - self.last_origin
        frame.delta_origin = shift
        relative = positions - origin
        averages = tracking_average(self.memory, relative, powers, shift, first)
        self.first_tracking = False
        self.last_origin = origin

        # Choose and refine the peak from this frame's powers
        kp = peak_lane(powers, averages)
        rp = int(relative[kp])
        delta = peak_refinement(powers, kp)
        frame.peak_relative, frame.peak_power, frame.peak_raw = rp, int(averages.max()), int(powers[kp])
        frame.peak_edge = kp == 0 or kp == self.lanes - 1
        frame.peak_previous = 0 if kp == 0 else int(powers[kp - 1])
        frame.peak_next = 0 if kp == self.lanes - 1 else int(powers[kp + 1])
        frame.delta = delta
        frame.header_a_i, frame.header_a_q = int(a_i[kp]), int(a_q[kp])

        # Watch the lock
        frame.found = frame.peak_raw >= self.config.track_threshold
        self.missed = count_missed(self.missed, frame.peak_raw, self.config.track_threshold)
        frame.missed = self.missed
        if self.config.loss_limit and self.missed >= self.config.loss_limit:
            self.pending_coarse = True

        # Move the origin and run the timing loop on a found header only
        e, ec = timing_error(rp + origin, delta, frame.muref)
        frame.timing_error, frame.timing_error_clamped = e, ec
        step = self.step if self.pending_words is None else self.pending_words[0]
        if frame.found:
            self.origin = origin + origin_step(rp, delta)
            self.tint, step = timing_filter(self.tint, ec, self.config.timing_kp, self.config.timing_ki)
        frame.next_origin = self.origin

        # Settle the run's timing on found headers near their frame starts
        # A found header beyond the quarter sample clears the count and the
        # settled state, and so does the fourth missed header in a row. A
        # shorter fade leaves both alone.
        if frame.found:
            close = -SETTLED_ERROR <= ec < SETTLED_ERROR
            self.timing_settled = close and (self.timing_settled or self.close_count == SETTLED_HEADERS - 1)
            self.close_count = min(self.close_count + 1, SETTLED_HEADERS - 1) if close else 0
        elif self.missed >= FADE_HEADERS:
            self.close_count = 0
            self.timing_settled = False
        frame.settled = self.timing_settled

        # Coast through a missed header once the count runs
        # The step drops the last found header's proportional push, which
        # would walk the timing on by as much in every missed frame. While the
        # timing pulls in from beyond the quarter sample, the push still
        # carries the rate that the integrator has not learnt, so the step
        # keeps its value.
        if not frame.found and self.close_count != 0:
            step = self.tint

        # Take the central peak lane's half sums until both estimates have run
        theta = cordic(frame.header_a_i, frame.header_a_q)
        frame.theta = theta
        freq = self.freq if self.pending_words is None else self.pending_words[1]
        estimating = False
        if not self.est_done and kp in estimate_lanes(self.lanes):
            frame.half_i, frame.half_q = half_window(self.sums, self.differences, frame.window_start + kp,
                                                     frame.mode)
            frame.theta_first, frame.theta_second, frame.carrier_error, estimate = carrier_estimate(
                frame.freq_in_effect, frame.half_i, frame.half_q, frame.header_a_i, frame.header_a_q, frame.mode)
            if frame.found:
                estimating = self._repeat_allows(frame, powers, kp)

        # Replace the carrier filter by the estimate, which starts no pair
        previous = self.last_tracked
        paired = (previous is not None and previous.epoch == frame.epoch and previous.index == frame.index - 1
                  and previous.found and not previous.run_first and not previous.estimate_frame)
        if estimating:
            frame.estimate_frame = True
            frame.estimated = self.estimate
            if self.estimate:
                self.cint = freq = estimate
            self.last_slope = 0
            self.estimates += 1
            frame.estimate_pass = self.estimates
            self.est_done = self.estimates == ESTIMATE_PASSES
            self._note(f"carrier estimate {self.estimates} e_f {frame.carrier_error} from lane {kp}, f {freq:#010x}")
        elif paired and frame.found:
            difference = wrap(theta - previous.theta, 16)
            frame.difference = difference
            previous.slope = body_slope(difference, frame.mode)
            self.last_slope = previous.slope
            self.cint, freq = carrier_filter(self.cint, difference, self.config.carrier_kp,
                                             self.config.carrier_ki)
        elif paired:
            previous.slope = self.last_slope
            previous.slope_held = True
        self.last_tracked = frame
        self.pending_words = (step, freq)
        frame.step, frame.freq_word, frame.tint, frame.cint = step, freq, self.tint, self.cint

    def _repeat_allows(self, frame, powers, kp):
        """Whether the estimate may run on this header; in PN945 the first one decides the repeat check."""
        if frame.mode != 2 or self.check_state == CHECK_DONE:
            return True
        frame.balance = repeat_balance(frame.half_i, frame.half_q, frame.header_a_i, frame.header_a_q)
        if frame.balance == 0:
            self.check_state = CHECK_DONE
            return True
        self.check_state = CHECK_PENDING
        self.check_side = frame.balance
        self.check_tracked = int(powers[kp]) + max(int(powers[kp - 1]), int(powers[kp + 1]))
        self._note(f"header {'late' if frame.balance < 0 else 'early'} against its halves, repeat check next")
        return False

    # Repeat check

    def _check_frame(self, frame, start):
        pairs = []
        for window in (start - REPEAT_SAMPLES, start + REPEAT_SAMPLES):
            starts = window + np.arange(self.lanes, dtype=np.int64)
            a_i, a_q = window_correlations(self.sums, self.differences, starts, frame.mode)
            pairs.append(best_pair(power_array(a_i, a_q), starts - frame.nref + WINDOW_OFFSET))
        frame.check_powers = tuple(pair for pair, _ in pairs)
        frame.check_positions = tuple(position for _, position in pairs)
        candidate, position = pairs[0] if frame.check_side < 0 else pairs[1]
        if not outranks(candidate, frame.check_tracked):
            self.check_state = CHECK_DONE
            self._note(f"repeat check keeps the header ({candidate} against {frame.check_tracked})")
            return

        # Move the frame as the fine search's entry into tracking does
        frame.moved = True
        self.entry_index, self.entry_origin = tracking_entry(position, frame.mode)
        frame.entry_index = self.entry_index
        self._note(f"repeat check moves the header to position {position}, strobe ending the frame takes "
                   f"index {self.entry_index}")

    # Coarse sweep

    def _start_sweep(self, start):
        self.state = COARSE
        self.fine_frame = None
        self.reference = None
        self.align_from = None
        self.entry_index = None
        self._new_run()
        _, frames, done = sweep_plan(self.mode, self.lanes)
        sweep = Sweep(start=start, mode=self.mode,
                      done_sample=start + frames * 2 * frame_length(self.mode) + done)
        self.sweeps.append(sweep)
        self.actions.append((sweep.done_sample, self._sweep_done, (sweep,)))

    def _sweep_done(self, sweep):
        offsets, positions = sweep_window_starts(sweep.mode, self.lanes)
        a_i, a_q = window_correlations(self.sums, self.differences, sweep.start + offsets, sweep.mode)
        powers = power_array(a_i, a_q)
        best = int(np.argmax(powers))
        sweep.best_power = int(powers[best])
        sweep.best_position = int(positions[best])
        sweep.found = sweep.best_power >= self.config.coarse_threshold
        if not sweep.found:
            self._note(f"coarse sweep found nothing (best {sweep.best_power})")
            self._start_sweep(sweep.done_sample + 1)
            return
        sweep.align_sample = alignment_sample(sweep.best_position, sweep.done_sample, sweep.start, sweep.mode)
        self.align_from = sweep.align_sample
        self._note(f"coarse peak at q {sweep.best_position}, power {sweep.best_power}, "
                   f"symbol 0 from sample {sweep.align_sample}")

    # East port

    def _result(self):
        if self.strobe_parts:
            parts = list(zip(*self.strobe_parts))
            strobe_sample, strobe_mu, strobe_index, strobe_i, strobe_q = (np.concatenate(p) for p in parts)
        else:
            strobe_sample = strobe_mu = strobe_index = strobe_i = strobe_q = np.zeros(0, dtype=np.int64)
        rows = []
        for position, frame in enumerate(self.frames):
            if not frame.sent:
                continue
            F = frame_length(frame.mode)
            H = header_length(frame.mode)
            era_end = self.era_ends[frame.era]
            first = frame.first_strobe + F + READ_AHEAD
            count = max(0, min(F, era_end - first))
            if count == 0:
                continue
            j = np.arange(count, dtype=np.int64)
            if count > H and frame.slope is None:
                successor = self.frames[position + 1]
                raise RuntimeError(f"frame {frame.index}: body read before the next header phase "
                                   f"(header window ends at {successor.window_end})")
            slope = frame.slope if frame.slope is not None else 0
            phase = np.where(j < H, frame.theta << 16, (frame.theta << 16) + slope * (j - H // 2))
            out_i, out_q = rotate_array(strobe_i[frame.first_strobe:frame.first_strobe + count],
                                        strobe_q[frame.first_strobe:frame.first_strobe + count], phase, 10)
            block = np.zeros(count, dtype=SYMBOL_FIELDS)
            block["trigger"] = strobe_sample[first:first + count]
            block["frame_start"] = j == 0
            block["header"] = j < H
            block["pn"] = frame.mode
            block["i"] = out_i
            block["q"] = out_q
            block["frame"] = frame.index
            successor = self.frames[position + 1]
            if count > H and successor.window_end is not None:
                body_trigger = int(strobe_sample[first + H])
                if body_trigger <= successor.window_end:
                    self.notes.append((body_trigger, f"frame {frame.index}: body read at sample "
                                       f"{body_trigger} before header window ends at {successor.window_end}"))
            rows.append(block)
        symbols = np.concatenate(rows) if rows else np.zeros(0, dtype=SYMBOL_FIELDS)
        return Result(symbols=symbols, frames=self.frames, sweeps=self.sweeps, strobe_sample=strobe_sample,
                      strobe_mu=strobe_mu, strobe_index=strobe_index, strobe_i=strobe_i, strobe_q=strobe_q,
                      notes=self.notes)


def run(samples_i, samples_q, events=(), lanes=32, log=None, estimate=True):
    return Model(lanes=lanes, log=log, estimate=estimate).run(samples_i, samples_q, events)


# Case replay

def read_case(folder):
    def words(name):
        with open(f"{folder}/{name}") as source:
            return [int(line, 16) for line in source if line.strip()]

    def signed12(value):
        return value - 4096 if value & 0x800 else value

    samples = words("samples.hex")
    samples_i = np.array([signed12(w >> 12) for w in samples], dtype=np.int64)
    samples_q = np.array([signed12(w & 0xFFF) for w in samples], dtype=np.int64)
    events = [(w >> 40, (w >> 32) & 0xFF, w & MASK32) for w in words("events.hex")]
    return samples_i, samples_q, events


def main(argv=None):
    import argparse
    import time

    parser = argparse.ArgumentParser(description="Replay a test case and print the per-frame trace.")
    parser.add_argument("folder", help="case folder, for example tests/cases/workload")
    parser.add_argument("--lanes", type=int, default=32)
    args = parser.parse_args(argv)
    samples_i, samples_q, events = read_case(args.folder)
    started = time.time()
    result = Model(lanes=args.lanes, log=print).run(samples_i, samples_q, events)
    for sweep in result.sweeps:
        print(f"sweep from sample {sweep.start}: done at {sweep.done_sample}, best {sweep.best_power} "
              f"at q {sweep.best_position}, align from {sweep.align_sample}")
    for frame in result.frames:
        print(frame.summary())
    for sample, text in result.notes:
        if "body read" in text:
            print(f"sample {sample}: {text}")
    print(f"{len(samples_i)} samples, {len(result.symbols)} symbols, {time.time() - started:.2f} s")


if __name__ == "__main__":
    main()
