# Demodulator lane reference model

from collections import namedtuple
from dataclasses import dataclass, field

MARKER = 0x1ACFFC1D
MARKER_LENGTH = 32
SEARCH_FLOOR = 24
ANGLES = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1)
FARROW_MATRIX = (
    (0, 1024, 0, 0),
    (-341, -512, 1024, -171),
    (512, -1024, 512, 0),
    (-171, 512, -512, 171),
)
SAMPLE_DELAY = 100
SAMPLE_WIDTH = 10
BLOCK_SAMPLES = 256
BLOCK_WORDS = 64
WORD_SAMPLES = 4
LEVEL_START = 2
LEVEL_MAX = 4
TIMING_WIDTH = 29
PHASE_WIDTH = 22
ARG_ITERATIONS = 14
SINE_ITERATIONS = 12
SINE_START = 1243
DIAGONAL_SCALE = 2896

SETTING_RANGES = {
    "window": (16, 64),
    "threshold": (1, 32),
    "frame_length": (64, 65535),
    "lock_misses": (1, 15),
    "phase_estimates": (1, 2),
    "spectrum_invert": (0, 1),
}

# One-bit fields are masked by the register file, never clamped
UNCLAMPED = ("phase_estimates", "spectrum_invert")


# Number formats

def sat(value, width):
    top = (1 << (width - 1)) - 1
    return max(-top - 1, min(top, value))


def sat_symmetric(value, width):
    top = (1 << (width - 1)) - 1
    return max(-top, min(top, value))


def rq(value, shift, width):
    return sat((value + (1 << (shift - 1))) >> shift, width)


def fits(value, width):
    return -(1 << (width - 1)) <= value < (1 << (width - 1))


def _check(value, width, what):
    if not fits(value, width):
        raise ValueError("%s = %d does not fit %d bits" % (what, value, width))


# Settings

@dataclass
class LaneConfig:
    psk8: bool = False
    window: int = 32
    threshold: int = 28
    frame_length: int = 1024
    lock_misses: int = 3
    phase_estimates: int = 2
    spectrum_invert: int = 0

    def __post_init__(self):
        self.psk8 = bool(self.psk8)
        self.spectrum_invert = int(self.spectrum_invert)
        for name, (low, high) in SETTING_RANGES.items():
            value = getattr(self, name)
            if not low <= value <= high:
                raise ValueError("%s = %d is outside %d to %d" % (name, value, low, high))

    @classmethod
    def clamped(cls, **settings):
        # Clamp the way the register file does, so a case can be written with raw register values
        for name, (low, high) in SETTING_RANGES.items():
            if name in settings and name not in UNCLAMPED:
                settings[name] = max(low, min(high, settings[name]))
        return cls(**settings)

    @property
    def points(self):
        return 8 if self.psk8 else 4

    def settings_word(self):
        return (int(self.psk8)
                | self.window << 1
                | self.threshold << 8
                | self.frame_length << 14
                | self.lock_misses << 30
                | self.spectrum_invert << 34)


# Arg (vectoring CORDIC)

def cordic_arg(x, y, width, iterations=ARG_ITERATIONS):
    _check(x, width, "arg input X")
    _check(y, width, "arg input Y")
    inner = width + 2
    angle = 0
    if x < 0:
        x, y, angle = -x, -y, 32768
    for i in range(iterations):
        if y >= 0:
            x, y, angle = x + (y >> i), y - (x >> i), angle + ANGLES[i]
        else:
            x, y, angle = x - (y >> i), y + (x >> i), angle - ANGLES[i]
        _check(x, inner, "arg X")
        _check(y, inner, "arg Y")
    angle %= 65536
    return ((angle + 8) >> 4) % 4096


# Timing estimator

BlockEstimate = namedtuple("BlockEstimate", "c_sum s_sum theta offset")


def timing_terms(sample, previous):
    i, q = sample
    i_prev, q_prev = previous
    return i * i + q * q, i * i_prev + q * q_prev


def timing_block_estimate(samples_of_block, previous_sample=(0, 0)):
    if len(samples_of_block) != BLOCK_SAMPLES:
        raise ValueError("a block holds %d samples" % BLOCK_SAMPLES)
    c_sum = 0
    s_sum = 0
    previous = previous_sample
    for n, sample in enumerate(samples_of_block):
        power, lag = timing_terms(sample, previous)
        if n & 1:
            c_sum -= power
            s_sum -= lag
        else:
            c_sum += power
            s_sum += lag
        previous = sample
    _check(c_sum, TIMING_WIDTH, "C_b")
    _check(s_sum, TIMING_WIDTH, "S_b")
    theta = cordic_arg(c_sum, -s_sum, TIMING_WIDTH)
    return BlockEstimate(c_sum, s_sum, theta, offset_from_theta(theta))


def offset_from_theta(theta):
    return ((theta + 1) >> 1) % 2048


def slip_decision(offset, previous_offset):
    if previous_offset is None:
        return 0
    step = offset - previous_offset
    if step < -1024:
        return 1
    if step > 1024:
        return -1
    return 0


def timing_estimates(samples, blocks):
    estimates = []
    slips = []
    previous_offset = None
    for b in range(blocks):
        first = b * BLOCK_SAMPLES
        previous_sample = samples[first - 1] if first else (0, 0)
        estimate = timing_block_estimate(samples[first:first + BLOCK_SAMPLES], previous_sample)
        slips.append(slip_decision(estimate.offset, previous_offset))
        estimates.append(estimate)
        previous_offset = estimate.offset
    return estimates, slips


# Sample delay

def conjugate(sample):
    i, q = sample
    return i, sat(-q, SAMPLE_WIDTH)


def sample_delay_input(samples, spectrum_invert):
    # Conjugate behind the timing estimator's tap, so the estimates see the samples as received
    if not spectrum_invert:
        return samples
    return [conjugate(sample) for sample in samples]


# Farrow interpolator

def farrow_coefficients(x0, x1, x2, x3):
    samples = (x0, x1, x2, x3)
    return [rq(sum(h * x for h, x in zip(row, samples)), 9, 13) for row in FARROW_MATRIX]


def farrow(x0, x1, x2, x3, mu):
    c0, c1, c2, c3 = farrow_coefficients(x0, x1, x2, x3)
    a2 = sat(c2 + rq(mu * c3, 10, 13), 13)
    a1 = sat(c1 + rq(mu * a2, 10, 13), 13)
    return sat_symmetric(c0 + rq(mu * a1, 10, 13), 12)


def interpolate(samples, base, mu):
    window = [samples[n] if n >= 0 else (0, 0) for n in range(base - 1, base + 3)]
    return (farrow(*(s[0] for s in window), mu), farrow(*(s[1] for s in window), mu))


# Phase estimator

def power_stages(i, q):
    u_i, u_q = rq(i, 2, 10), rq(q, 2, 10)
    sq_i, sq_q = rq(u_i * u_i - u_q * u_q, 6, 14), rq(2 * u_i * u_q, 6, 14)
    p4_i, p4_q = rq(sq_i * sq_i - sq_q * sq_q, 6, 16), rq(2 * sq_i * sq_q, 6, 16)
    p8_i, p8_q = rq(p4_i * p4_i - p4_q * p4_q, 10, 16), rq(2 * p4_i * p4_q, 10, 16)
    return (u_i, u_q), (sq_i, sq_q), (p4_i, p4_q), (p8_i, p8_q)


def power_term(i, q, psk8):
    stages = power_stages(i, q)
    return stages[3] if psk8 else stages[2]


def window_half(window):
    return window // 2


def window_sums(terms, window, symbols):
    # Running sum over the centred window, exact because 64 terms of 16 bits fit 22 bits
    half = window_half(window)
    prefix_i = [0]
    prefix_q = [0]
    for term_i, term_q in terms:
        prefix_i.append(prefix_i[-1] + term_i)
        prefix_q.append(prefix_q[-1] + term_q)
    sums = []
    for j in range(symbols):
        first = max(j - half, 0)
        last = j - half + window
        if last > len(terms):
            raise ValueError("window of symbol %d needs terms not yet entered" % j)
        last = max(last, 0)
        sum_i = prefix_i[last] - prefix_i[first]
        sum_q = prefix_q[last] - prefix_q[first]
        _check(sum_i, PHASE_WIDTH, "W_j I")
        _check(sum_q, PHASE_WIDTH, "W_j Q")
        sums.append((sum_i, sum_q))
    return sums


def theta_prime(theta, psk8):
    return theta if psk8 else (theta + 2048) % 4096


def phase_estimate_raw(window_sum, psk8):
    theta = cordic_arg(window_sum[0], window_sum[1], PHASE_WIDTH)
    return theta, theta_prime(theta, psk8)


class PhaseUnwrap:
    def __init__(self, points):
        self.points = points
        self.shift = points.bit_length() - 1
        self.turns = 0
        self.previous = None

    def step(self, theta_p):
        if self.previous is not None:
            change = theta_p - self.previous
            if change < -2048:
                self.turns = (self.turns + 1) % self.points
            elif change > 2048:
                self.turns = (self.turns - 1) % self.points
        self.previous = theta_p
        divided = (theta_p + self.points // 2) >> self.shift
        return (divided + self.turns * (4096 // self.points)) % 4096


def unwrap_phases(theta_primes, points):
    unwrap = PhaseUnwrap(points)
    return [unwrap.step(t) for t in theta_primes]


# Derotation

def cordic_cos_sin(residual):
    x, y, angle = SINE_START, 0, residual << 4
    for i in range(SINE_ITERATIONS):
        if angle >= 0:
            x, y, angle = x - (y >> i), y + (x >> i), angle - ANGLES[i]
        else:
            x, y, angle = x + (y >> i), y - (x >> i), angle + ANGLES[i]
    _check(x, 13, "cos")
    _check(y, 13, "sin")
    return x, y


def quarter_turns(i, q, count):
    for _ in range(count % 4):
        i, q = q, -i
    return i, q


def derotate(i, q, phi):
    quadrant, residual = phi >> 10, phi & 1023
    cos_a, sin_a = cordic_cos_sin(residual)
    d_i = sat_symmetric(rq(i * cos_a + q * sin_a, 11, 14), 12)
    d_q = sat_symmetric(rq(q * cos_a - i * sin_a, 11, 14), 12)
    return quarter_turns(d_i, d_q, quadrant)


# Frame synchronization

def decision(i, q, psk8):
    if not psk8:
        if q >= 0:
            return 0 if i >= 0 else 1
        return 3 if i >= 0 else 2
    a, b = abs(i), abs(q)
    if 128 * b < 53 * a:
        return 0 if i >= 0 else 4
    if 128 * a < 53 * b:
        return 2 if q >= 0 else 6
    if q >= 0:
        return 1 if i >= 0 else 3
    return 7 if i >= 0 else 5


def marker_point(index, psk8):
    bit = (MARKER >> (MARKER_LENGTH - 1 - index)) & 1
    return bit * (4 if psk8 else 2)


def marker_counts(decisions, psk8):
    # Oldest first, and None stands for a position before the start
    if len(decisions) != MARKER_LENGTH:
        raise ValueError("the marker correlation takes %d decisions" % MARKER_LENGTH)
    points = 8 if psk8 else 4
    counts = []
    for r in range(points):
        counts.append(sum(1 for index, s in enumerate(decisions)
                          if s is not None and s == (marker_point(index, psk8) + r) % points))
    return counts


def marker_hit(counts, threshold):
    best = max(counts)
    if best < threshold:
        return None
    return counts.index(best)


class MarkerCorrelator:
    # Keep one 32-bit history per point value, newest decision in bit 0, which lines
    # up with the marker word itself
    def __init__(self, psk8):
        self.points = 8 if psk8 else 4
        self.history = [0] * self.points

    def push(self, s):
        mask = (1 << MARKER_LENGTH) - 1
        for value in range(self.points):
            self.history[value] = ((self.history[value] << 1) | (s == value)) & mask
        half = self.points // 2
        return [(self.history[r] & ~MARKER & mask).bit_count()
                + (self.history[(r + half) % self.points] & MARKER).bit_count()
                for r in range(self.points)]


def ambiguity_rotate(i, q, c, psk8):
    if psk8:
        if c & 1:
            i, q = (sat_symmetric(rq((i + q) * DIAGONAL_SCALE, 12, 14), 12),
                    sat_symmetric(rq((q - i) * DIAGONAL_SCALE, 12, 14), 12))
        return quarter_turns(i, q, c >> 1)
    return quarter_turns(i, q, c)


class FrameSync:
    def __init__(self, config):
        self.config = config
        self.correlator = MarkerCorrelator(config.psk8)
        self.locked = False
        self.rotation = 0
        self.expected = None
        self.misses = 0
        self.start_next = False
        self.markers = 0

    def step(self, j, s):
        # Keep, frame start and rotation of symbol j come from the state before its own test
        keep = self.locked
        frame_start = self.start_next
        rotation = self.rotation
        counts = self.correlator.push(s)
        hit = marker_hit(counts, self.config.threshold)
        search_hit = marker_hit(counts, max(self.config.threshold, SEARCH_FLOOR))
        self.start_next = False
        taken = None
        if not self.locked:
            if search_hit is not None:
                taken = search_hit
                self.locked = True
                self.expected = j + self.config.frame_length
                self.misses = 0
        elif j == self.expected:
            self.expected += self.config.frame_length
            if hit is not None:
                taken = hit
                self.misses = 0
            else:
                self.misses += 1
                if self.misses >= self.config.lock_misses:
                    self.locked = False
                else:
                    self.start_next = True
        if taken is not None:
            self.rotation = taken
            self.markers += 1
            self.start_next = True
        return keep, frame_start, rotation, taken


# Symbol output

def output_round(value):
    return sat_symmetric((value + 4) >> 3, 8)


def pack_pair(symbols, keeps, starts):
    tdata = 0
    tkeep = 0
    tuser = 0
    for j, ((i, q), keep, start) in enumerate(zip(symbols, keeps, starts)):
        tdata |= ((output_round(i) & 0xFF) | (output_round(q) & 0xFF) << 8) << (16 * j)
        tkeep |= (3 if keep else 0) << (2 * j)
        tuser |= (1 if start else 0) << j
    return tdata, tkeep, tuser


def unpack_pair(tdata):
    symbols = []
    for j in range(2):
        half = (tdata >> (16 * j)) & 0xFFFF
        i, q = half & 0xFF, half >> 8
        symbols.append((i - 256 if i & 0x80 else i, q - 256 if q & 0x80 else q))
    return symbols


def pack_word(word):
    tdata = 0
    for k, (i, q) in enumerate(word):
        tdata |= ((i & 0x3FF) | (q & 0x3FF) << 10) << (20 * k)
    return tdata


# Whole lane

@dataclass
class LaneResult:
    pairs: list
    counters: dict
    status: dict
    trace: dict = field(default_factory=dict)


def _check_words(words):
    samples = []
    for w, word in enumerate(words):
        if len(word) != WORD_SAMPLES:
            raise ValueError("word %d has %d samples" % (w, len(word)))
        for i, q in word:
            if not (fits(i, 10) and fits(q, 10)):
                raise ValueError("word %d holds a sample outside 10 bits" % w)
            samples.append((i, q))
    return samples


def run_strobe(samples, estimates, slips, cycles):
    trace = []
    symbols = []
    counters = dict(forward_slips=0, backward_slips=0, empty_drops=0, full_drops=0)
    position = -WORD_SAMPLES
    level = LEVEL_START
    block = -1
    offset = 0
    available = len(samples)
    for k in range(cycles):
        position += WORD_SAMPLES
        slip = 0

        # Take the next block's estimate at its first cycle
        if position >= BLOCK_SAMPLES * (block + 1):
            block += 1
            if block >= len(estimates):
                raise AssertionError("cycle %d needs block %d before it is complete" % (k, block))
            offset = estimates[block].offset
            slip = slips[block]

        # Apply the slip
        drop = False
        if slip > 0:
            counters["forward_slips"] += 1
            if level >= 1:
                position += 2
                level -= 1
            else:
                drop = True
                counters["empty_drops"] += 1
        elif slip < 0:
            counters["backward_slips"] += 1
            if level < LEVEL_MAX:
                position -= 2
                level += 1
            else:
                counters["full_drops"] += 1

        # Interpolate both instants
        whole, mu = offset >> 10, offset & 1023
        made = []
        for lane in range(2):
            if lane == 0 and drop:
                continue
            base = position + 2 * lane + whole
            if base + 2 >= available:
                raise AssertionError("cycle %d reads sample %d before it is delayed" % (k, base + 2))
            made.append(interpolate(samples, base, mu))
        symbols.extend(made)
        trace.append(dict(position=position, block=block, offset=offset, slip=slip,
                          drop=drop, level=level, symbols=made))
    return symbols, counters, level, trace


def output_pair_count(realigned_pairs, window):
    half = window_half(window)
    count = 0
    while 2 * count + window - half + 1 <= 2 * realigned_pairs:
        count += 1
    return count


def run_lane(config, words):
    samples = _check_words(words)
    trace = {}

    # Timing estimate of every complete block
    blocks = len(words) // BLOCK_WORDS
    estimates, slips = timing_estimates(samples, blocks)
    trace["blocks"] = [dict(c_sum=e.c_sum, s_sum=e.s_sum, theta=e.theta, offset=e.offset, slip=s)
                       for e, s in zip(estimates, slips)]

    # Sample delay and strobe control
    delayed_words = max(0, len(words) - SAMPLE_DELAY)
    cycles = max(0, delayed_words - 2)
    delayed = sample_delay_input(samples[:WORD_SAMPLES * delayed_words], config.spectrum_invert)
    trace["delayed"] = delayed
    symbols, counters, level, cycle_trace = run_strobe(delayed, estimates, slips, cycles)
    trace["cycles"] = cycle_trace
    trace["symbols"] = symbols

    # Realignment holds a lone symbol
    pairs_in = len(symbols) // 2
    entered = symbols[:2 * pairs_in]

    # Phase estimates for the pairs that drain
    pairs_out = output_pair_count(pairs_in, config.window)
    count = 2 * pairs_out
    terms = [power_term(i, q, config.psk8) for i, q in entered]
    trace["power"] = terms
    sums = window_sums(terms, config.window, count)
    trace["window"] = sums
    unwrap = PhaseUnwrap(config.points)
    thetas = []
    theta_primes = []
    phases = []
    estimated = []
    for j in range(count):
        if config.phase_estimates == 2 or j & 1:
            theta, theta_p = phase_estimate_raw(sums[j], config.psk8)
            thetas.append(theta)
            theta_primes.append(theta_p)
            estimated.append(j)
            phase = unwrap.step(theta_p)
            if config.phase_estimates == 2:
                phases.append(phase)
            else:
                phases.extend((phase, phase))
    trace["estimated"] = estimated
    trace["theta"] = thetas
    trace["theta_prime"] = theta_primes
    trace["phi"] = phases

    # Derotation, decisions and frame sync
    frame = FrameSync(config)
    derotated = []
    decisions = []
    hits = []
    corrected = []
    keeps = []
    starts = []
    rotations = []
    for j in range(count):
        d_i, d_q = derotate(*entered[j], phases[j])
        derotated.append((d_i, d_q))
        s = decision(d_i, d_q, config.psk8)
        decisions.append(s)
        keep, start, rotation, taken = frame.step(j, s)
        if taken is not None:
            hits.append((j, taken))
        keeps.append(keep)
        starts.append(start)
        rotations.append(rotation)
        corrected.append(ambiguity_rotate(d_i, d_q, rotation, config.psk8))
    trace.update(derotated=derotated, decisions=decisions, hits=hits, keep=keeps,
                 frame_start=starts, rotation=rotations, corrected=corrected)

    # Output transfers
    pairs = [pack_pair(corrected[2 * i:2 * i + 2], keeps[2 * i:2 * i + 2], starts[2 * i:2 * i + 2])
             for i in range(pairs_out)]
    counters["markers"] = frame.markers
    status = dict(locked=int(frame.locked), level=level)
    return LaneResult(pairs, counters, status, trace)
