"""Bit-accurate reference model of the AGUNG-TCR datapath and loops.

The model runs in common ADC block time. Every lane receives its word n in
the same core cycle, so a lock-step tick processes the same arrival block
index m in all four lanes. Each acquisition gives one segment: we find the
frame markers it pairs, seed the lane accumulators at m0, run the loop block
by block and collect the output words that the delay lines release.
"""

import os
import re
from collections import deque
from dataclasses import dataclass, field

from gen_phase_table import CORDIC_ANGLE, PHASE_COS, PHASE_SIN

PACKAGE_PATH = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "rtl", "tcr_pkg.sv")
LOOP_DELAY = 14
RATIO_DELAY = 16
COEF_DELAY = 13
MASK24 = (1 << 24) - 1


class ModelCheckError(AssertionError):
    """A design rule that the model checks was broken."""


# package constants

def parse_literal(text, signed=False):
    text = text.strip()
    match = re.fullmatch(r"(-?)\s*(\d+)'(s?)([dhb])([0-9a-fA-F_]+)", text)
    if match:
        negative, width, sign_flag, base, digits = match.groups()
        width = int(width)
        value = int(digits.replace("_", ""), {"d": 10, "h": 16, "b": 2}[base])
        if negative:
            value = -value
        value &= (1 << width) - 1
        if (signed or sign_flag) and value >= 1 << (width - 1):
            value -= 1 << width
        return value
    match = re.fullmatch(r"(\d+)\s*<<\s*(\d+)", text)
    if match:
        return int(match.group(1)) << int(match.group(2))
    if re.fullmatch(r"-?\d+", text):
        return int(text)
    return None


def read_package(path=PACKAGE_PATH):
    """Constants of rtl/tcr_pkg.sv that the model needs."""
    with open(path) as handle:
        text = handle.read()
    found = {}
    for match in re.finditer(r"localparam\s+[^=;]*?\b(\w+)\s*=\s*([^;]+);", text):
        name, expression = match.groups()
        value = parse_literal(expression, signed=name in ("KP_RESET", "KI_RESET", "KD_RESET"))
        if value is not None:
            found[name] = value
    needed = ("LANE_SAMPLES", "KP_SHIFT", "KI_SHIFT", "KD_SHIFT", "LOOP_LIMIT", "N_START", "TED_W",
              "KP_RESET", "KI_RESET", "KD_RESET", "DRIFT_HOLD_RESET", "RING_WORDS", "RING_GUARD",
              "RING_SLOTS", "WINDOW_WORDS", "CORDIC_STAGES", "MARK_COUNT_W")
    missing = [name for name in needed if name not in found]
    if missing:
        raise ValueError("tcr_pkg.sv: cannot read " + ", ".join(missing))
    lanes = found["LANE_SAMPLES"]
    found["ADC_SAMPLES"] = 2 * lanes
    found["SKEW_LIMIT_BLOCKS"] = (1024 + 2 * lanes + lanes - 1) // lanes
    found["NOM_STEP_RESET"] = ((25 - lanes) << 24) // 25
    found["NOM_RATIO_RESET"] = (25 << 15) // 24
    found["RATE_SLOPE_RESET"] = -((25 * 25 * 32768) // (576 * lanes))
    return found


PKG = read_package()


@dataclass
class Registers:
    """Loop registers as copied at the first tracking block."""

    nom_step: int = PKG["NOM_STEP_RESET"]
    nom_ratio: int = PKG["NOM_RATIO_RESET"]
    rate_slope: int = PKG["RATE_SLOPE_RESET"]
    kp: int = PKG["KP_RESET"]
    ki: int = PKG["KI_RESET"]
    kd: int = PKG["KD_RESET"]
    drift_hold: int = PKG["DRIFT_HOLD_RESET"]

    def loop_gain_word(self):
        return (self.kp & 0xFF) | ((self.ki & 0xFF) << 8) | ((self.kd & 0xFF) << 16)

    def write(self, address, data):
        """Apply a configuration write (only the loop registers matter here)."""
        if address == 0x04:
            self.nom_step = data & MASK24
        elif address == 0x05:
            self.nom_ratio = data & 0xFFFF
        elif address == 0x06:
            self.rate_slope = to_signed(data & 0xFFFF, 16)
        elif address == 0x07:
            self.kp = to_signed(data & 0xFF, 8)
            self.ki = to_signed((data >> 8) & 0xFF, 8)
            self.kd = to_signed((data >> 16) & 0xFF, 8)
        elif address == 0x08:
            self.drift_hold = data & 0xFFFF


def to_signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def sat(value, limit):
    if value < -limit:
        return -limit
    if value > limit - 1:
        return limit - 1
    return value


def check_signed(value, width, what):
    if not -(1 << (width - 1)) <= value < 1 << (width - 1):
        raise ModelCheckError("%s = %d does not fit %d bits" % (what, value, width))


# interpolator control and Farrow filter

def tap_positions(phase, carry, ratio, lane_samples=PKG["LANE_SAMPLES"], held_window_rule=True):
    """Tap base and 8-bit fraction of every output of one block.

    A ratio far from the block count breaks the held-window rule by design, and
    with held_window_rule off the base is clamped as the datapath page gives it.
    """
    phase12 = phase >> 12
    first = (4096 - phase12) * ratio
    spacing = ratio << 12
    taps = []
    for j in range(lane_samples - 1 + carry):
        position = first + j * spacing
        base = position >> 27
        mu = (position >> 19) & 255
        if base > lane_samples and held_window_rule:
            raise ModelCheckError("tap base %d of output %d lies past the held window (R1)" % (base, j + 1))
        taps.append((min(base, lane_samples), mu))
    return taps


def farrow(xm1, x0, x1, x2, mu):
    s2 = xm1 - x0 - x1 + x2
    s1 = -xm1 - x0 + 3 * x1 - x2
    t = (s2 * mu) >> 8
    a = t + s1
    return sat(x0 + ((a * mu) >> 9), 128)


def interpolate(window, taps):
    return [farrow(window[b], window[b + 1], window[b + 2], window[b + 3], mu) for b, mu in taps]


def on_time(index, parity):
    """Output index is 0-based here: output j = index + 1."""
    return (index + parity) % 2 == 0


# Gardner detector

class Gardner:
    """Keeps the last two outputs of each block for the next one."""

    def __init__(self):
        self.history = [0, 0]

    def block(self, outputs, parity):
        sequence = self.history + outputs
        error = 0
        samples = []
        for index, value in enumerate(outputs):
            if on_time(index, parity):
                k = index + 2
                error += sequence[k - 1] * (sequence[k] - sequence[k - 2])
                samples.append(value)
        self.history = sequence[-2:]
        check_signed(error, PKG["TED_W"], "ted_error")
        return samples, error


class LanePipeline:
    """Interpolator and detector of one lane, one block per call."""

    def __init__(self, lane_samples=PKG["LANE_SAMPLES"], held_window_rule=True):
        self.lane_samples = lane_samples
        self.held_window_rule = held_window_rule
        self.detector = Gardner()

    def block(self, window, phase, carry, parity, ratio):
        taps = tap_positions(phase, carry, ratio, self.lane_samples, self.held_window_rule)
        outputs = interpolate(window, taps)
        samples, error = self.detector.block(outputs, parity)
        return samples, error, taps


# timing loop, seeding and accumulators

def seeds(skew_blocks, nom_step, lane_samples=PKG["LANE_SAMPLES"]):
    """Phase, parity and first symbol index of each lane at m0."""
    k_step = (lane_samples - 1) * (1 << 24) + nom_step
    result = []
    for db in skew_blocks:
        d = db * k_step
        phase = d & MASK24
        parity = (d >> 24) & 1
        first = ((d >> 24) + parity) // 2
        result.append((phase, parity, first))
    return result


class TimingLoop:
    """PI filter, NCO and drift trackers, indexed by k = m - m0."""

    def __init__(self, registers, skew_blocks, lane_samples=PKG["LANE_SAMPLES"]):
        self.registers = registers
        self.lane_samples = lane_samples
        self.limit = PKG["LOOP_LIMIT"]
        seeded = seeds(skew_blocks, registers.nom_step, lane_samples)
        self.phase = [s[0] for s in seeded]
        self.parity = [s[1] for s in seeded]
        self.first_symbol = [s[2] for s in seeded]
        self.nco = 0
        f = registers.nom_step
        self.steps = deque([(f, [f] * 4)] * LOOP_DELAY)
        self.integrals = deque([0] * RATIO_DELAY)
        self.integral = 0
        self.k = 0
        self.last = None

    def ratio(self):
        old = self.integrals[0]
        return self.registers.nom_ratio + ((old * self.registers.rate_slope) >> 24)

    def controls(self):
        """(phase, carry, parity) of each lane and the common ratio for block k."""
        lane_steps = self.steps[0][1]
        result = []
        for lane in range(4):
            total = self.phase[lane] + lane_steps[lane]
            result.append((self.phase[lane], total >> 24, self.parity[lane]))
        return result, self.ratio()

    def update(self, errors):
        """Take the lane errors of block k and advance the accumulators to k + 1."""
        reg = self.registers
        limit = self.limit
        # Block m0 is detected with outputs left from acquisition, so its errors are
        # dropped for the drift trackers too.
        if self.k == 0:
            errors = [0, 0, 0, 0]
        total = sum(errors)
        mean = total >> 2
        pterm = sat((reg.kp * total) >> PKG["KP_SHIFT"], limit)
        increment = (reg.ki * total) >> PKG["KI_SHIFT"]
        self.integral = sat(self.integral + increment, limit)
        u = sat(pterm + self.integral, limit)
        if self.k >= reg.drift_hold:
            drift = [sat((reg.kd * (e - mean)) >> PKG["KD_SHIFT"], limit) for e in errors]
        else:
            drift = [0, 0, 0, 0]
        step0 = reg.nom_step + u
        lane_steps = [step0 + d for d in drift]

        old_step0, old_lane_steps = self.steps.popleft()
        carries = []
        for lane in range(4):
            total_phase = self.phase[lane] + old_lane_steps[lane]
            carry = total_phase >> 24
            carries.append(carry)
            self.phase[lane] = total_phase & MASK24
            self.parity[lane] ^= 1 - carry
        self.nco = (self.nco + old_step0) & MASK24
        self.steps.append((step0, lane_steps))
        self.integrals.popleft()
        self.integrals.append(self.integral)
        self.last = {"E": total, "u": u, "I": self.integral, "dl": drift, "carry": carries}
        self.k += 1


# delay lines and symbol words

class DelayLines:
    """Four rings of on-time samples, read together at one word index."""

    def __init__(self, first_symbol, lane_samples=PKG["LANE_SAMPLES"]):
        self.slots = PKG["RING_SLOTS"]
        self.ring_words = PKG["RING_WORDS"]
        self.guard = PKG["RING_GUARD"]
        self.next_symbol = list(first_symbol)
        self.store = [dict() for _ in range(4)]
        self.read_index = (max(first_symbol) + self.slots - 1) // self.slots
        self.max_depth = 0
        self.depth_trace = []

    def filling(self, lane):
        return self.next_symbol[lane] // self.slots

    def spread(self):
        """Words between the lanes that fill furthest ahead and furthest behind."""
        filled = [self.filling(lane) for lane in range(4)]
        return max(filled) - min(filled)

    def write(self, lane, samples):
        for value in samples:
            self.store[lane][self.next_symbol[lane]] = value
            self.next_symbol[lane] += 1

    def check_depth(self, allow_overflow=False):
        """Lanes whose depth passes RING_WORDS - RING_GUARD, which is a loss of frame."""
        full = []
        for lane in range(4):
            depth = self.filling(lane) - self.read_index
            self.max_depth = max(self.max_depth, depth)
            if depth > self.ring_words - self.guard:
                if not allow_overflow:
                    raise ModelCheckError("lane %d delay-line depth %d words would overwrite unread data" % (lane, depth))
                full.append(lane)
        return full

    def reads(self):
        """Every word that can be read now, as four lists of eight samples."""
        words = []
        while all(self.read_index + self.guard <= self.filling(lane) for lane in range(4)):
            address = self.read_index % self.ring_words
            for lane in range(4):
                written = (self.filling(lane) - 1) % self.ring_words
                if address in (self.filling(lane) % self.ring_words, written):
                    raise ModelCheckError("read of ring address %d meets a write in lane %d" % (address, lane))
            base = self.read_index * self.slots
            lanes = []
            for lane in range(4):
                store = self.store[lane]
                lanes.append([store.pop(base + slot) for slot in range(self.slots)])
            words.append(lanes)
            self.read_index += 1
        return words


# phase estimator and derotator

def fourth_power(i, q):
    a = i * i - q * q
    b = 2 * i * q
    a4 = a >> 4
    b4 = b >> 4
    return a4 * a4 - b4 * b4, 2 * a4 * b4


def cordic_vector(x0, y0):
    if x0 < 0:
        x, y, z = -x0, -y0, 0x8000
    else:
        x, y, z = x0, y0, 0
    for i in range(PKG["CORDIC_STAGES"]):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + CORDIC_ANGLE[i]
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - CORDIC_ANGLE[i]
        check_signed(x, 18, "CORDIC x")
        check_signed(y, 18, "CORDIC y")
    return z & 0xFFFF


def unwrap(theta4, previous):
    th = theta4 >> 2
    diff = (th - previous) & 0x3FFF
    if diff >= 0x2000:
        diff -= 0x4000
    return (previous + diff) & 0xFFFF


class PhaseEstimator:
    """Joint fourth-power estimate over X and Y, one sample symbol per word."""

    def __init__(self):
        self.window = deque()
        self.sum_c = 0
        self.sum_d = 0
        self.theta = 0
        self.history = []

    def word(self, x_point, y_point):
        cx, dx = fourth_power(*x_point)
        cy, dy = fourth_power(*y_point)
        self.window.append((cx + cy, dx + dy))
        self.sum_c += cx + cy
        self.sum_d += dx + dy
        if len(self.window) > PKG["WINDOW_WORDS"]:
            old_c, old_d = self.window.popleft()
            self.sum_c -= old_c
            self.sum_d -= old_d
        x0 = sat((-self.sum_c) >> 8, 32768)
        y0 = sat((-self.sum_d) >> 8, 32768)
        self.theta = unwrap(cordic_vector(x0, y0), self.theta)
        self.history.append(self.theta)
        return self.theta

    def coefficients(self, word_index):
        source = word_index - COEF_DELAY
        if source < 0:
            return 511, 0
        theta = self.history[source]
        return PHASE_COS[theta >> 8], PHASE_SIN[theta >> 8]


def derotate(i, q, c, s):
    return sat((i * c + q * s + 512) >> 10, 64), sat((q * c - i * s + 512) >> 10, 64)


def pack_word(x_symbols, y_symbols):
    value = 0
    shift = 0
    for i, q in list(x_symbols) + list(y_symbols):
        check_signed(i, 7, "derotated I")
        check_signed(q, 7, "derotated Q")
        value |= (((i & 0x7F) << 7) | (q & 0x7F)) << shift
        shift += 14
    return value


class SymbolPath:
    """Splits ring reads into output words, estimates the phase and derotates."""

    def __init__(self, lane_samples=PKG["LANE_SAMPLES"]):
        self.half = lane_samples // 2
        self.pending = [[] for _ in range(4)]
        self.estimator = PhaseEstimator()
        self.words = []
        self.points = []

    def read(self, lanes):
        for lane in range(4):
            self.pending[lane].extend(lanes[lane])
        while len(self.pending[0]) >= self.half:
            take = [self.pending[lane][:self.half] for lane in range(4)]
            for lane in range(4):
                del self.pending[lane][:self.half]
            self.emit(take)

    def emit(self, take):
        x = list(zip(take[0], take[1]))
        y = list(zip(take[2], take[3]))
        index = len(self.words)
        c, s = self.estimator.coefficients(index)
        self.estimator.word(x[0], y[0])
        x_out = [derotate(i, q, c, s) for i, q in x]
        y_out = [derotate(i, q, c, s) for i, q in y]
        self.points.append((x_out, y_out))
        self.words.append(pack_word(x_out, y_out))


# acquisition

def acquire(markers, start, skew_limit=PKG["SKEW_LIMIT_BLOCKS"], count_bits=PKG["MARK_COUNT_W"]):
    """Pair the frame markers seen from block ``start`` on.

    markers[l] lists the arrival blocks of lane l's visible markers. Returns
    (end block, reference lane, dB per lane, marker block per lane) or None.
    """
    ceiling = (1 << count_bits) - 1
    times = sorted({b for lane in markers for b in lane if b >= start})
    visible = [set(b for b in lane if b >= start) for lane in markers]
    last = [None] * 4
    for block in times:
        for lane in range(4):
            if block in visible[lane]:
                last[lane] = block
        if None in last:
            continue
        counts = [min(block - last[lane], ceiling) for lane in range(4)]
        if max(counts) - min(counts) <= skew_limit:
            reference = counts.index(min(counts))
            skew = [counts[lane] - counts[reference] for lane in range(4)]
            return block, reference, skew, list(last)
    return None


@dataclass
class Segment:
    m0: int
    reference: int
    skew_blocks: list
    registers: Registers
    words: list = field(default_factory=list)
    points: list = field(default_factory=list)
    first_symbol: list = field(default_factory=list)
    read_start: int = 0
    blocks: int = 0
    max_depth: int = 0
    held_window_uses: int = 0
    word_blocks: list = field(default_factory=list)
    trace: list = field(default_factory=list)
    overflow: tuple = None
    overflow_from: int = None


def run_segment(samples, m0, reference, skew_blocks, registers, stop_block,
                lane_samples=PKG["LANE_SAMPLES"], trace=False, held_window_rule=True,
                allow_overflow=False):
    """Track from m0 up to (not including) stop_block and collect the output words.

    samples[l] is lane l's arrival sample stream; block m is samples
    P m to P m + P - 1. With allow_overflow a delay-line overflow ends the
    segment as the loss of frame does in the design: the block that overflows
    reads nothing, and segment.overflow holds it with the lanes that overflowed.

    The model reads every word as soon as R + 2 <= C(l), while the design may
    stand one read behind, so its overflow can come from the first block in
    which the lanes fill one word less apart (segment.overflow_from).
    """
    P = lane_samples
    m0 = int(m0)
    skew_blocks = [int(b) for b in skew_blocks]
    loop = TimingLoop(registers, skew_blocks, P)
    lanes = [LanePipeline(P, held_window_rule) for _ in range(4)]
    lines = DelayLines(loop.first_symbol, P)
    path = SymbolPath(P)
    segment = Segment(m0, reference, list(skew_blocks), registers,
                      first_symbol=list(loop.first_symbol), read_start=lines.read_index)
    available = min(len(s) for s in samples) // P - 1
    last_block = min(stop_block, available)
    lists = [s.tolist() if hasattr(s, "tolist") else list(s) for s in samples]

    for m in range(m0, last_block):
        controls, ratio = loop.controls()
        errors = []
        record = [] if trace else None
        for lane in range(4):
            phase, carry, parity = controls[lane]
            window = lists[lane][P * m - 1:P * m + P + 3]
            ontime, error, taps = lanes[lane].block(window, phase, carry, parity, ratio)
            if taps[-1][0] == P:
                segment.held_window_uses += 1
            errors.append(error)
            lines.write(lane, ontime)
            if trace:
                record.append((phase, carry, parity, taps, ontime, error))
        loop.update(errors)
        if allow_overflow and segment.overflow_from is None \
                and lines.spread() > lines.ring_words - 2 * lines.guard:
            segment.overflow_from = m
        full = lines.check_depth(allow_overflow)
        if full:
            segment.overflow = (m, full)
            last_block = m
            break
        for word in lines.reads():
            path.read(word)
        segment.word_blocks.extend([m] * (len(path.words) - len(segment.word_blocks)))
        if trace:
            segment.trace.append({"m": m, "ratio": ratio, "lanes": record, "loop": loop.last,
                                  "nco": loop.nco, "depth": [lines.filling(l) - lines.read_index for l in range(4)],
                                  "words": len(path.words)})

    segment.words = path.words
    segment.points = path.points
    segment.blocks = last_block - m0
    segment.max_depth = lines.max_depth
    return segment
