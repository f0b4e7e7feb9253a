"""Dual-polarization QPSK stimulus for the four ADC lanes."""

from dataclasses import dataclass, field

import numpy as np

FRAME_TARGET = 4096
ADC_WORD_RATE = 468.75e6
SAMPLES_PER_SYMBOL = 25.0 / 12.0
PULSE_SPAN = 16


@dataclass
class Stimulus:
    """Channel settings of one run.

    Skews count ADC words. A lane's arrival delay is skew_words plus
    late_words, and the first late_words words of its stream carry no data
    and no frame flag. The timing offset is in symbols, drift in output
    samples (half a symbol) and drift_rate in output samples per block from
    ramp_start_block on. A frame is frame_target samples, rounded up to whole
    words.
    """

    seed: int
    words: int
    lane_samples: int = 8
    skew_words: tuple = (0, 0, 0, 0)
    late_words: tuple = (0, 0, 0, 0)
    frame_offset_words: int = 0
    ppm: float = 0.0
    timing_offset: float = 0.0
    drift: tuple = (0.0, 0.0, 0.0, 0.0)
    drift_rate: tuple = (0.0, 0.0, 0.0, 0.0)
    ramp_start_block: int = 0
    carrier_phase: float = 0.0
    carrier_offset_hz: float = 0.0
    noise: float = 1.5
    amplitude: float = 50.0
    rolloff: float = 0.35
    frame_target: int = FRAME_TARGET
    word_rate: float = ADC_WORD_RATE
    symbols: dict = field(default_factory=dict, repr=False)

    # derived sizes

    @property
    def word_samples(self):
        return 2 * self.lane_samples

    @property
    def frame_samples(self):
        # A frame must start on a word boundary, so at P = 10 it is 4100 samples.
        return -(-self.frame_target // self.word_samples) * self.word_samples

    @property
    def sample_rate(self):
        return self.word_samples * self.word_rate

    @property
    def samples_per_symbol(self):
        return SAMPLES_PER_SYMBOL / (1.0 + self.ppm * 1e-6)

    def arrival_delay(self, lane):
        return self.word_samples * (self.skew_words[lane] + self.late_words[lane])

    def sampling_index(self, lane, arrival):
        """ADC sampling index of arrival sample ``arrival`` of a lane (float allowed)."""
        return arrival + self.word_samples * self.frame_offset_words - self.arrival_delay(lane)

    def lane_drift(self, lane, index):
        """Extra delay of a lane in output samples at sampling index ``index``."""
        start = self.ramp_start_block * self.lane_samples
        ramp = np.maximum(0.0, np.asarray(index, dtype=float) - start) / self.lane_samples
        return self.drift[lane] + self.drift_rate[lane] * ramp

    def symbol_time(self, lane, index):
        """Position of sampling index ``index`` of a lane on the symbol grid (symbol n at n)."""
        index = np.asarray(index, dtype=float)
        output_delay = self.lane_drift(lane, index)
        return index / self.samples_per_symbol - self.timing_offset - output_delay / 2.0


def raised_cosine(x, rolloff):
    x = np.asarray(x, dtype=float)
    denominator = 1.0 - (2.0 * rolloff * x) ** 2
    edge = np.abs(denominator) < 1e-9
    safe = np.where(edge, 1.0, denominator)
    value = np.sinc(x) * np.cos(np.pi * rolloff * x) / safe
    edge_value = np.pi / 4.0 * np.sinc(1.0 / (2.0 * rolloff))
    return np.where(edge, edge_value, value)


def qpsk(rng, count):
    return (2 * rng.integers(0, 2, count) - 1) + 1j * (2 * rng.integers(0, 2, count) - 1)


def generate(stim):
    """Return the lane sample streams, the frame flags and the symbols.

    samples[l] holds lane l's arrival samples (2P per word, word n from 2P n),
    flags[l][n] the frame flag of word n, and symbols[pol] the transmitted
    points of X (0) and Y (1) from symbol index first_symbol on.
    """
    rng = np.random.default_rng(stim.seed)
    count = stim.words * stim.word_samples
    arrival = np.arange(count)

    # symbol range covering every lane
    low = min(stim.symbol_time(l, stim.sampling_index(l, 0)) for l in range(4))
    high = max(stim.symbol_time(l, stim.sampling_index(l, count)) for l in range(4))
    first_symbol = int(np.floor(low)) - PULSE_SPAN - 4
    last_symbol = int(np.ceil(high)) + PULSE_SPAN + 4
    symbol_count = last_symbol - first_symbol
    points = (qpsk(rng, symbol_count), qpsk(rng, symbol_count))
    noise = rng.normal(0.0, stim.noise, (4, count))

    samples = []
    offsets = np.arange(-PULSE_SPAN, PULSE_SPAN + 1)
    for lane in range(4):
        polarization = lane // 2
        index = stim.sampling_index(lane, arrival).astype(float)
        position = stim.symbol_time(lane, index)

        # pulse train, one chunk at a time to bound memory
        signal = np.zeros(count, dtype=complex)
        for start in range(0, count, 65536):
            stop = min(count, start + 65536)
            centre = np.floor(position[start:stop]).astype(np.int64)
            taps = centre[:, None] + offsets[None, :]
            pulse = raised_cosine(position[start:stop, None] - taps, stim.rolloff)
            signal[start:stop] = np.sum(points[polarization][taps - first_symbol] * pulse, axis=1)

        # carrier, rail, noise and 8-bit quantization
        time = index / stim.sample_rate
        carrier = np.exp(1j * (stim.carrier_phase + 2 * np.pi * stim.carrier_offset_hz * time))
        rotated = signal * carrier
        rail = rotated.real if lane % 2 == 0 else rotated.imag
        value = np.rint(stim.amplitude * rail + noise[lane])
        value = np.clip(value, -128, 127).astype(np.int64)

        # idle words of a late start
        late = stim.late_words[lane] * stim.word_samples
        value[:late] = 0

        samples.append(value)

    stim.symbols = {"first": first_symbol, "points": points}
    return samples, frame_flags(stim)


def frame_flags(stim):
    """Frame flag of every word of each lane; they depend on the skews alone."""
    flags = []
    for lane in range(4):
        word_start = stim.sampling_index(lane, np.arange(stim.words) * stim.word_samples)
        flag = (np.mod(word_start, stim.frame_samples) == 0).astype(np.int64)
        flag[:stim.late_words[lane]] = 0
        flags.append(flag)
    return flags


def marker_blocks(flags):
    """Arrival block index of every frame marker (block A of a flagged word)."""
    return [[2 * int(n) for n in np.flatnonzero(flag)] for flag in flags]


def word_lines(samples, flags, lane, lane_samples):
    """Case-file lines of one lane: {3'b0, frame, data}, sample 0 in the lowest byte."""
    word_samples = 2 * lane_samples
    digits = 4 * lane_samples
    data = np.asarray(samples[lane]).reshape(-1, word_samples) & 0xFF
    lines = []
    for word, flag in zip(data, flags[lane]):
        value = 0
        for sample in reversed(word.tolist()):
            value = (value << 8) | sample
        lines.append("%x%0*x" % (int(flag), digits, value))
    return lines
