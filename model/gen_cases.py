#!/usr/bin/env python3
"""Writes the stimulus, events and expected output of every bench run into tests/cases/."""

import argparse
import os
import sys
from concurrent.futures import ProcessPoolExecutor
from dataclasses import dataclass, field

import analysis
import channel
import tcr_model
from tcr_model import PKG, Registers

# The bench needs a whole number of picoseconds, so clk_adc runs at 2133 ps, not 2133.3.
# A speed grade gives its own periods with --core-ps and --adc-ps.
RELEASE_ADC_PERIOD_PS = 2133
RELEASE_CORE_PERIOD_PS = 1000
ADC_PERIOD_PS = RELEASE_ADC_PERIOD_PS
CORE_PERIOD_PS = RELEASE_CORE_PERIOD_PS

# The delay from a word's clk_adc edge to its tick is a rough figure. Every event is
# placed so that the acquisition pairs the same markers anywhere within MARGIN_CYCLES.
CAPTURE_CYCLES = 6
MARGIN_CYCLES = 150
OVERRUN_BLOCKS = 64
PLACE_STEP = 8
ADC_RESET_WORDS = 24
FIFO_WORDS = 8

KIND_DATA = 0
KIND_CORE_RESET = 1
KIND_CORE_RELEASE = 2
KIND_CONFIG = 3
KIND_IDLE = 4
KIND_RUN = 5
KIND_REACQUIRE = 6
KIND_QUIET = 7
KIND_ADC_RESET = 8
KIND_ADC_RELEASE = 9
KIND_ADC_HOLD = 10
KIND_RING_OVERFLOW = 11

ADDRESS_EVENTS = 0x03
ADDRESS_NOM_RATIO = 0x05
ADDRESS_RATE_SLOPE = 0x06
ADDRESS_LOOP_GAIN = 0x07
ADDRESS_DRIFT_HOLD = 0x08


# core cycles, ADC words and blocks

def word_at_cycle(cycle):
    return int(cycle * CORE_PERIOD_PS // ADC_PERIOD_PS)


def block_at_cycle(cycle):
    return 2 * word_at_cycle(cycle - CAPTURE_CYCLES)


def cycle_at_block(block):
    return int(block * ADC_PERIOD_PS // (2 * CORE_PERIOD_PS)) + CAPTURE_CYCLES


def cycle_at_word(word):
    return int(word * ADC_PERIOD_PS // CORE_PERIOD_PS)


POWER_ON_RELEASE_WORD = 12

# The bench hears of a delay-line overflow this many cycles before the first block in
# which the design can see it, and no word may leave this long after the last. The
# acquisition that follows must pair the same markers this many blocks either side.
OVERFLOW_LEAD_CYCLES = 100
OVERFLOW_DRAIN_CYCLES = 200
OVERFLOW_SPREAD_BLOCKS = 32

# The first word that a lane keeps after rst_adcN_n rises is the one presented four
# clk_adc cycles later: two synchronizer stages and the two cycles that the reset is held.
FIRST_KEPT_WORD = 4

# The bench moves rst_core_n on falling clk_core edges and clk_adc rises half a period
# into each word. A core release placed by edge keeps this far from every clk_adc edge.
EDGE_MARGIN_PS = 200
POINTER_WRAP = 16

# Leaving idle, the acquisition starts about 22 cycles after the RUN = 1 event, once
# every lane acknowledges its open ADC gate. The entry into idle is read 300 cycles
# after the RUN = 0 event and needs 100 quiet cycles, so idle lasts longer than that.
WAKE_CYCLES = 22
WAKE_LEAD_CYCLES = 60
IDLE_HOLD_CYCLES = 400


def set_periods(core_ps, adc_ps):
    global CORE_PERIOD_PS, ADC_PERIOD_PS, ADC_EDGE_PS, MARGIN_BLOCKS, POWER_ON_START
    CORE_PERIOD_PS = core_ps
    ADC_PERIOD_PS = adc_ps
    ADC_EDGE_PS = ADC_PERIOD_PS // 2
    MARGIN_BLOCKS = block_at_cycle(MARGIN_CYCLES + CAPTURE_CYCLES)
    POWER_ON_START = block_at_cycle(cycle_at_word(POWER_ON_RELEASE_WORD + 1))


def word_rate():
    """The channel's ADC word rate, 468.75 MHz at release 1.0's 2133 ps and scaled with clk_adc."""
    return channel.ADC_WORD_RATE * RELEASE_ADC_PERIOD_PS / ADC_PERIOD_PS


def generated_by():
    if (CORE_PERIOD_PS, ADC_PERIOD_PS) == (RELEASE_CORE_PERIOD_PS, RELEASE_ADC_PERIOD_PS):
        return "model/gen_cases.py"
    return "model/gen_cases.py --core-ps %d --adc-ps %d" % (CORE_PERIOD_PS, ADC_PERIOD_PS)


set_periods(CORE_PERIOD_PS, ADC_PERIOD_PS)


def first_edge_after(cycle):
    """Word whose clk_adc edge is the first to sample a pin moved at this core cycle."""
    return (cycle * CORE_PERIOD_PS - ADC_EDGE_PS) // ADC_PERIOD_PS + 1


def cycle_before_edge(word):
    """A core cycle whose pin change the edge of this word samples first, away from both edges."""
    low = (word - 1) * ADC_PERIOD_PS + ADC_EDGE_PS + EDGE_MARGIN_PS
    high = word * ADC_PERIOD_PS + ADC_EDGE_PS - EDGE_MARGIN_PS
    cycle = (low + high) // (2 * CORE_PERIOD_PS)
    if not low <= cycle * CORE_PERIOD_PS <= high:
        cycle = -(-low // CORE_PERIOD_PS)
    assert first_edge_after(cycle) == word
    return cycle


class AmbiguousAcquisition(ValueError):
    pass


@dataclass
class Acquisition:
    first: int
    last: int
    dropped: dict
    cut: int = None
    overflow: bool = False


@dataclass
class Event:
    time_ps: int
    kind: int
    arg: int
    time: int
    data: int = None


@dataclass
class Case:
    name: str
    cycles: int
    stimulus: dict
    window: bool = False
    held_window_rule: bool = True
    min_words: int = 200
    events: list = field(default_factory=list)
    acquisitions: list = field(default_factory=list)
    writes: list = field(default_factory=list)

    def __post_init__(self):
        words = -(-self.cycles * CORE_PERIOD_PS // ADC_PERIOD_PS) + 8
        settings = dict(self.stimulus, lane_samples=PKG["LANE_SAMPLES"], word_rate=word_rate())
        start_error = settings.pop("start_error")
        self.stim = channel.Stimulus(words=words, **settings)
        self.markers = channel.marker_blocks(channel.frame_flags(self.stim))
        self.aim_timing(start_error)
        self.samples, self.flags = channel.generate(self.stim)

    def aim_timing(self, start_error):
        """Set the common timing offset so the reference lane starts start_error output samples late."""
        reference, skew, last = tcr_model.acquire(self.markers, POWER_ON_START)[1:]
        m0 = last[reference] + PKG["N_START"]
        first_output = PKG["LANE_SAMPLES"] * m0 + PKG["NOM_RATIO_RESET"] / float(1 << 15)
        self.stim.timing_offset = 0.0
        position = float(self.stim.symbol_time(reference, self.stim.sampling_index(reference, first_output)))
        self.stim.timing_offset = (position - start_error / 2.0) % 1.0

    # event list

    def add(self, kind, arg, time, data=None):
        period = ADC_PERIOD_PS if kind in (KIND_ADC_RESET, KIND_ADC_RELEASE, KIND_ADC_HOLD) else CORE_PERIOD_PS
        self.events.append(Event(time * period, kind, arg, time, data))

    def visible_markers(self, dropped, shift=0):
        result = []
        for lane in range(4):
            marks = self.markers[lane]
            if lane in dropped:
                low, high = dropped[lane]
                marks = [b for b in marks if not low + shift <= b <= high + shift]
            result.append(marks)
        return result

    def robust(self, first, last, dropped):
        """The acquisition pairs the same markers wherever it starts in the window."""
        outcomes = set()
        shifts = (-4, 0, 4) if dropped else (0,)
        for shift in shifts:
            marks = self.visible_markers(dropped, shift)
            for start in range(first - MARGIN_BLOCKS, last + MARGIN_BLOCKS + 1):
                found = tcr_model.acquire(marks, start)
                if found is None:
                    return False
                outcomes.add((found[1], tuple(found[2]), tuple(found[3])))
                if len(outcomes) > 1:
                    return False
        return True

    def start_acquisition(self, first, last, dropped=None):
        acquisition = Acquisition(first, last, dropped or {})
        if self.acquisitions and self.acquisitions[-1].cut is None:
            raise ValueError("%s: acquisition started before the previous segment was cut" % self.name)
        self.acquisitions.append(acquisition)

    def cut(self, block):
        self.acquisitions[-1].cut = block

    def place(self, nominal, window):
        """First cycle from nominal on, in PLACE_STEP steps, where window(cycle) is robust."""
        for cycle in range(nominal, nominal + 2000, PLACE_STEP):
            first, last, dropped = window(cycle)
            if self.robust(first, last, dropped):
                return cycle
        raise ValueError("%s: no unambiguous time near cycle %d" % (self.name, nominal))

    # stimulus events

    def power_on(self, late_lanes=()):
        release_word = POWER_ON_RELEASE_WORD
        self.add(KIND_CORE_RESET, 0, 0)
        for lane in range(4):
            self.add(KIND_ADC_RESET, lane, 0)
        self.add(KIND_CORE_RELEASE, 0, 16)
        for lane in range(4):
            self.add(KIND_ADC_RELEASE, lane, release_word + (1 if lane in late_lanes else 0))
        start = POWER_ON_START
        if not self.robust(start, start + block_at_cycle(60), {}):
            raise ValueError("%s: first acquisition is ambiguous; move the frame offset" % self.name)
        self.start_acquisition(start, start + block_at_cycle(60))

    def core_reset(self, nominal, length=20, late=0):
        """Core reset placed as one of the given length would be, and released late cycles after that."""
        def window(cycle, length=length):
            release = block_at_cycle(cycle + length)
            return release, release + block_at_cycle(60), {}
        cycle = self.place(nominal, window)
        length += late
        first, last, dropped = window(cycle, length)
        if not self.robust(first, last, dropped):
            raise ValueError("%s: the acquisition after the late release is ambiguous" % self.name)
        self.add(KIND_CORE_RESET, 0, cycle)
        self.add(KIND_QUIET, 0, cycle + 8)
        self.add(KIND_CORE_RELEASE, 0, cycle + length)
        self.cut(block_at_cycle(cycle))
        self.writes.append((cycle, None, None))
        self.config_write(cycle + length, ADDRESS_DRIFT_HOLD, PKG["DRIFT_HOLD_RESET"])
        self.start_acquisition(first, last)
        return cycle

    def core_reset_sweep(self, nominal, boundaries):
        """Core resets a frame apart, each released on the earliest lane's marker.

        With boundary 0 the marker word is the first one written after the release.
        With boundary 1 it is the word on the first clk_adc edge that samples the pin
        high, which is not written, so the acquisition pairs the next frame and the
        next reset comes a frame later. Either way one word more or less written
        changes the pairing. The assertions find the write pointer at each place of
        its wrap, counted from the first word written after the last restart.
        """
        delays = [self.stim.arrival_delay(lane) for lane in range(4)]
        lane = delays.index(min(delays))
        if delays.count(min(delays)) > 1:
            raise ValueError("%s: no single earliest lane" % self.name)
        marks = [b // 2 for b in self.markers[lane] if b // 2 >= word_at_cycle(nominal)]
        restart = POWER_ON_RELEASE_WORD + FIRST_KEPT_WORD
        frame = 0
        for number, boundary in enumerate(boundaries):
            release_edge = marks[frame] - 1 + boundary
            frame += 1 + boundary
            position = number % POINTER_WRAP
            assert_edge = next(edge for edge in range(release_edge - 10, release_edge - 10 - POINTER_WRAP, -1)
                               if (edge - restart) % POINTER_WRAP == position)
            assertion = cycle_before_edge(assert_edge)
            release = cycle_before_edge(release_edge)
            first = 2 * (release_edge + 1)

            # one word more or less after the release changes the pairing
            spec = tcr_model.acquire(self.markers, first)
            nearby = tcr_model.acquire(self.markers, first + (-2 if boundary else 2))
            if spec is None or (nearby is not None and nearby[1:] == spec[1:]):
                raise ValueError("%s: release %d does not depend on its first word" % (self.name, number))

            self.add(KIND_CORE_RESET, ADDRESS_EVENTS, assertion)
            self.add(KIND_QUIET, 0, assertion + 8)
            self.add(KIND_CORE_RELEASE, 0, release)
            self.cut(block_at_cycle(assertion))
            self.start_acquisition(first, first)
            restart = release_edge + 1

    def adc_reset(self, lane, nominal_cycle, words=ADC_RESET_WORDS):
        def window(cycle):
            word = word_at_cycle(cycle)
            release = 2 * (word + words)
            return 2 * word, release + block_at_cycle(30), {lane: (2 * word, release)}
        cycle = self.place(nominal_cycle, window)
        word = word_at_cycle(cycle)
        self.add(KIND_ADC_RESET, lane, word)
        self.add(KIND_ADC_RELEASE, lane, word + words)
        self.add(KIND_QUIET, 0, cycle_at_word(word) + 200)
        self.cut(2 * word)
        first, last, dropped = window(cycle)
        self.start_acquisition(first, last, dropped)
        return word

    def adc_reset_stall(self, lane, nominal_cycle, hold_words):
        """ADC reset of one lane whose first kept word is a frame marker, with clk_adc
        held low after that word's edge, so the word is captured but not yet written.

        The new acquisition pairs that marker, and pairs other markers if the lane
        misses it, so a FIFO that counts the word before writing it shows in the stream.
        """
        earliest = word_at_cycle(nominal_cycle) + ADC_RESET_WORDS + FIRST_KEPT_WORD
        marker = min(b // 2 for b in self.markers[lane] if b // 2 >= earliest)
        release = marker - FIRST_KEPT_WORD
        word = release - ADC_RESET_WORDS
        dropped = {lane: (2 * word, 2 * release)}
        first = 2 * word

        # The acquisition starts with the loss of frame, within a FIFO's depth of the
        # reset word and well before the marker, so the general margin does not apply.
        outcomes = set()
        for shift in (-4, 0, 4):
            for start in range(first - 2 * FIFO_WORDS, first + 8):
                found = tcr_model.acquire(self.visible_markers(dropped, shift), start)
                outcomes.add(None if found is None else (found[1], tuple(found[2]), found[3][lane]))
        if len(outcomes) != 1:
            raise ValueError("%s: the acquisition after the stalled reset is ambiguous" % self.name)
        found = tcr_model.acquire(self.visible_markers(dropped), first)
        if found[3][lane] != 2 * marker:
            raise ValueError("%s: the acquisition does not pair lane %d's first marker" % (self.name, lane))
        without = self.visible_markers(dropped)
        without[lane] = [b for b in without[lane] if b != 2 * marker]
        if tcr_model.acquire(without, first)[1:] == found[1:]:
            raise ValueError("%s: the acquisition would be the same without the marker" % self.name)

        self.add(KIND_ADC_RESET, lane, word)
        self.add(KIND_ADC_RELEASE, lane, release)
        self.add(KIND_ADC_HOLD, hold_words, marker + 1)
        self.add(KIND_QUIET, 0, cycle_at_word(word) + 60)
        self.cut(2 * word)
        self.start_acquisition(first, first, dropped)
        return word

    def adc_reset_stale(self, lane, nominal_cycle, lead, words):
        """ADC reset of one lane asserted lead words after that lane's marker word.

        The lane holds about nine blocks between its FIFO and smp_frame, so with a
        lead of a few words the marker block is still inside when the reset reaches the
        core side, and it leaves after the release with its flag cleared. Counted as a
        marker there, it would pair with the other lanes' markers of the same frame,
        which all come after the release.
        """
        marker = min(b // 2 for b in self.markers[lane] if b // 2 >= word_at_cycle(nominal_cycle))
        word = marker + lead
        release = word + words
        dropped = {lane: (2 * (marker - 2), 2 * release)}
        first, last = 2 * word, 2 * release + block_at_cycle(30)
        if not self.robust(first, last, dropped):
            raise ValueError("%s: the acquisition after the stale marker is ambiguous" % self.name)
        stale = self.visible_markers(dropped)
        stale[lane] = sorted(stale[lane] + [2 * (release + FIRST_KEPT_WORD)])
        found = tcr_model.acquire(self.visible_markers(dropped), first)
        if tcr_model.acquire(stale, 2 * release)[1:] == found[1:]:
            raise ValueError("%s: a stale marker of lane %d would not change the pairing" % (self.name, lane))

        self.add(KIND_ADC_RESET, lane, word)
        self.add(KIND_ADC_RELEASE, lane, release)
        self.add(KIND_QUIET, 0, cycle_at_word(word) + 200)
        self.cut(first)
        self.start_acquisition(first, last, dropped)
        return word

    def idle(self, nominal_enter, nominal_leave, reset_lane=None):
        enter = nominal_enter
        self.add(KIND_IDLE, 0, enter)
        self.add(KIND_QUIET, 0, enter + 64)
        self.cut(block_at_cycle(enter))

        # An ADC reset while every gate is closed must still clear both sides of
        # that lane's FIFO; the acquisition after idle is the same either way.
        if reset_lane is not None:
            word = word_at_cycle(enter + 500)
            self.add(KIND_ADC_RESET, reset_lane, word)
            self.add(KIND_ADC_RELEASE, reset_lane, word + ADC_RESET_WORDS)

        def window(cycle):
            start = block_at_cycle(cycle)
            return start, start + block_at_cycle(60), {}
        leave = self.place(nominal_leave, window)
        self.add(KIND_RUN, 0, leave)
        first, last, dropped = window(leave)
        self.start_acquisition(first, last)
        return enter, leave

    def idle_stale_sweep(self, lane, nominal, offsets_ps, frames):
        """Idle entries, frames frames apart, each with one lane's marker edge offset_ps
        after the start of the RUN = 0 event's cycle.

        The lane's markers come after the other lanes' of the same frame. With the edge
        a little before the write, the marker block is still in the lane's pipeline when
        its core gate closes, and with the edge late in the span it is the word held in
        the capture register when the ADC gate closes. Leaving idle, the other lanes'
        next markers come WAKE_LEAD_CYCLES into the new acquisition, so a stale marker of
        the lane from before idle would pair with them.
        """
        marks = [b // 2 for b in self.markers[lane] if b // 2 >= word_at_cycle(nominal)]
        others = [b // 2 for other in range(4) if other != lane for b in self.markers[other]]
        entries = []
        for number, offset in enumerate(offsets_ps):
            marker = marks[number * frames]
            edge = marker * ADC_PERIOD_PS + ADC_EDGE_PS
            enter = (edge - offset + CORE_PERIOD_PS // 2) // CORE_PERIOD_PS
            lead = WAKE_CYCLES + WAKE_LEAD_CYCLES
            later = min(word for word in others if cycle_at_word(word) - lead >= enter + IDLE_HOLD_CYCLES)
            leave = cycle_at_word(later) - lead
            first = block_at_cycle(leave)

            # the same pairing wherever the acquisition starts before the other lanes' markers
            outcomes = set()
            for start in range(first - 2 * FIFO_WORDS, 2 * later - 2 * FIFO_WORDS):
                found = tcr_model.acquire(self.markers, start)
                outcomes.add(None if found is None else (found[1], tuple(found[2]), tuple(found[3])))
            if len(outcomes) != 1 or None in outcomes:
                raise ValueError("%s: the acquisition after idle entry %d is ambiguous" % (self.name, number))

            # a stale marker of the lane, anywhere ahead of the other lanes' markers, pairs otherwise
            found = tcr_model.acquire(self.markers, first)
            for block in range(first, 2 * later):
                stale = [list(blocks) for blocks in self.markers]
                stale[lane] = sorted(stale[lane] + [block])
                paired = tcr_model.acquire(stale, first)
                if paired is not None and paired[1:] == found[1:]:
                    raise ValueError("%s: a stale marker of lane %d would not change the pairing after idle entry %d"
                                     % (self.name, lane, number))

            self.add(KIND_IDLE, 0, enter)
            self.add(KIND_QUIET, 0, enter + 64)
            self.cut(block_at_cycle(enter))
            self.add(KIND_RUN, 0, leave)
            self.start_acquisition(first, first)
            entries.append((enter, edge - enter * CORE_PERIOD_PS, leave))
        return entries

    def config_write(self, cycle, address, data):
        self.add(KIND_CONFIG, address, cycle, data)
        self.writes.append((cycle, address, data))

    def reacquire(self, nominal):
        def window(cycle):
            start = block_at_cycle(cycle)
            return start, start + block_at_cycle(40), {}
        cycle = self.place(nominal, window)
        self.add(KIND_REACQUIRE, 0, cycle)
        self.add(KIND_QUIET, 0, cycle + 100)
        self.cut(block_at_cycle(cycle))
        first, last, dropped = window(cycle)
        self.start_acquisition(first, last)
        return cycle

    def ring_overflow(self):
        """Track the current acquisition until a delay line overflows, then acquire again.

        The model gives the lane and the blocks between which the design overflows,
        which depend on when it reads. The bench is told from the first of them, and
        the next acquisition must pair the same markers wherever in that span it starts.
        """
        acquisition = self.acquisitions[-1]
        segment = model_segment(self, acquisition, None, allow_overflow=True, trace=False)
        if segment.overflow is None:
            raise ValueError("%s: no delay line overflows in the case" % self.name)
        block, lanes = segment.overflow
        if len(lanes) != 1:
            raise ValueError("%s: lanes %s overflow in one block" % (self.name, lanes))
        earliest = segment.overflow_from
        self.add(KIND_RING_OVERFLOW, lanes[0], cycle_at_block(earliest) - OVERFLOW_LEAD_CYCLES)
        self.add(KIND_QUIET, 0, cycle_at_block(block) + OVERFLOW_DRAIN_CYCLES)
        acquisition.overflow = True
        self.cut(block)

        # The acquisition starts with the loss of frame, a few ticks after the block
        # that overflows, so the general margin does not apply.
        outcomes = set()
        for start in range(earliest - OVERFLOW_SPREAD_BLOCKS, block + OVERFLOW_SPREAD_BLOCKS + 1):
            found = tcr_model.acquire(self.visible_markers({}), start)
            outcomes.add(None if found is None else (found[1], tuple(found[2]), tuple(found[3])))
        if len(outcomes) != 1 or None in outcomes:
            raise AmbiguousAcquisition("%s: the acquisition after the overflow at blocks %d to %d is ambiguous"
                                       % (self.name, earliest, block))
        self.start_acquisition(block, block)
        return earliest, block, lanes[0]


# expected output

def model_segment(case, acquisition, stop_block, allow_overflow=False, trace=True):
    """The model's segment of one acquisition, up to stop_block or the end of the data."""
    data_end = len(case.samples[0]) // PKG["LANE_SAMPLES"] - 1
    marks = case.visible_markers(acquisition.dropped)
    found = tcr_model.acquire(marks, acquisition.first)
    reference, skew, last = found[1:]
    m0 = last[reference] + PKG["N_START"]
    registers = registers_at(case, m0)
    stop = data_end if stop_block is None else min(stop_block, data_end)
    return tcr_model.run_segment(case.samples, m0, reference, skew, registers, stop, trace=trace,
                                 held_window_rule=case.held_window_rule, allow_overflow=allow_overflow)


def build_segments(case):
    """Run the model over every acquisition of a case."""
    segments = []
    data_end = len(case.samples[0]) // PKG["LANE_SAMPLES"] - 1
    for acquisition in case.acquisitions:
        cut = acquisition.cut if acquisition.cut is not None else data_end
        segment = model_segment(case, acquisition, cut + OVERRUN_BLOCKS, acquisition.overflow)
        if acquisition.overflow and segment.overflow is None:
            raise ValueError("%s: the delay line no longer overflows at block %d" % (case.name, cut))
        before_cut = sum(1 for b in segment.word_blocks if b < cut - OVERRUN_BLOCKS)
        if before_cut < case.min_words:
            raise ValueError("%s: segment from block %d gives only %d words before its cut" % (case.name, m0, before_cut))
        segment.cut = cut
        segments.append(segment)
    return segments


def registers_at(case, m0):
    """Register copy at m0, replaying the core resets and writes before it."""
    registers = Registers()
    copy_cycle = cycle_at_block(m0)
    for cycle, address, data in sorted(case.writes, key=lambda write: write[0]):
        if abs(cycle - copy_cycle) < MARGIN_CYCLES:
            raise ValueError("%s: write at cycle %d is too close to m0" % (case.name, cycle))
        if cycle >= copy_cycle:
            break
        if address is None:
            registers = Registers()
        else:
            registers.write(address, data)
    return registers


def summarize(case, segments):
    lines = []
    for number, segment in enumerate(segments):
        samples = analysis.ontime_samples(segment, case.stim, PKG["LANE_SAMPLES"])
        errors = analysis.timing_errors(samples)
        lock = analysis.lock_block(errors, segment.m0)
        offsets = analysis.symbol_offsets(errors, lock)
        lines.append("  segment %d: m0 %d (cycle %d), ref lane %d, dB %s, words %d, lock %d blocks, "
                     "depth %d, held window %d, offsets %s"
                     % (number, segment.m0, cycle_at_block(segment.m0), segment.reference, segment.skew_blocks,
                        len(segment.words), lock - segment.m0, segment.max_depth, segment.held_window_uses, offsets))
        segment.lock = lock
    return lines


# case files

def write_case(case, segments, root):
    folder = os.path.join(root, case.name)
    os.makedirs(folder, exist_ok=True)
    P = PKG["LANE_SAMPLES"]

    for lane in range(4):
        lines = channel.word_lines(case.samples, case.flags, lane, P)
        write_lines(os.path.join(folder, "adc%d.hex" % lane), lines)

    expected = []
    digits = (14 * P + 4 + 3) // 4
    for number, segment in enumerate(segments):
        for word in segment.words:
            expected.append("%0*x" % (digits, ((number & 0xF) << (14 * P)) | word))
    write_lines(os.path.join(folder, "expected.hex"), expected)

    ordered = sorted(enumerate(case.events), key=lambda item: (item[1].time_ps, item[0]))
    events = []
    for _, event in ordered:
        events.append("%04x%04x%08x" % (event.kind, event.arg, event.time))
        if event.kind == KIND_CONFIG:
            events.append("%04x%04x%08x" % (KIND_DATA, 0, event.data))
    write_lines(os.path.join(folder, "events.hex"), events)

    first, last = (0, 0)
    if case.window:
        first, last = case.window_cycles
    meta = [len(case.samples[0]) // (2 * P), len(expected), len(events), case.cycles, first, last, ADC_PERIOD_PS, P]
    write_lines(os.path.join(folder, "meta.hex"), ["%08x" % value for value in meta])


def write_lines(path, lines):
    with open(path, "w", newline="\n") as handle:
        handle.write("// generated by %s\n" % generated_by())
        handle.write("\n".join(lines) + "\n")


# runs

BASE = dict(rolloff=0.35, amplitude=50.0, noise=1.5)
LIMIT_WORDS = 1024 // (2 * PKG["LANE_SAMPLES"])
LIMIT_SKEW = (0, LIMIT_WORDS // 3, 2 * LIMIT_WORDS // 3, LIMIT_WORDS)


def frame_offset(skew, late=(0, 0, 0, 0), first_word=150):
    delays = [s + l for s, l in zip(skew, late)]
    return min(delays) - first_word


def workload():
    skew = (0, 1, 3, 2)
    case = Case("workload", 24000, dict(BASE, seed=11, skew_words=skew, frame_offset_words=frame_offset(skew),
                                        ppm=20.0, start_error=0.6, drift=(0.05, -0.08, 0.12, 0.0),
                                        carrier_phase=0.7, carrier_offset_hz=150e3), window=True)
    case.power_on()
    return case


def idle():
    skew = (2, 0, 1, 3)
    case = Case("idle", 8000, dict(BASE, seed=12, skew_words=skew, frame_offset_words=frame_offset(skew),
                                   ppm=-15.0, start_error=-0.55, drift=(-0.04, 0.06, 0.0, 0.09),
                                   carrier_phase=2.0, carrier_offset_hz=-120e3))
    case.power_on()
    case.idle(3000, 4500, reset_lane=1)
    return case


def reset_core():
    skew = (1, 0, 2, 5)
    case = Case("reset_core", 8000, dict(BASE, seed=13, skew_words=skew, frame_offset_words=frame_offset(skew),
                                         ppm=10.0, start_error=0.45, drift=(0.03, 0.0, -0.06, 0.02),
                                         carrier_phase=-1.1, carrier_offset_hz=80e3))
    case.power_on()
    case.core_reset(3000)
    return case


def reset_core_late():
    # the reset_core case with the release moved 24 cycles on, where the write
    # pointer stands 12 words past a multiple of 16
    skew = (1, 0, 2, 5)
    case = Case("reset_core_late", 8000, dict(BASE, seed=13, skew_words=skew, frame_offset_words=frame_offset(skew),
                                              ppm=10.0, start_error=0.45, drift=(0.03, 0.0, -0.06, 0.02),
                                              carrier_phase=-1.1, carrier_offset_hz=80e3))
    case.power_on()
    case.core_reset(3000, late=24)
    return case


def reset_core_wrap():
    # Eighteen core resets a frame apart: sixteen on the marker word, with the write
    # pointer at each place of its wrap, then two with the marker on the edge before.
    skew = (3, 0, 4, 6)
    case = Case("reset_core_wrap", 10800, dict(BASE, seed=15, skew_words=skew, frame_offset_words=frame_offset(skew),
                                              ppm=-5.0, start_error=0.35, drift=(0.02, -0.03, 0.0, 0.04),
                                              carrier_phase=0.2, carrier_offset_hz=50e3), min_words=100)
    case.power_on()
    case.core_reset_sweep(900, [0] * POINTER_WRAP + [1, 1])
    return case


def reset_adc(lane):
    case = Case("reset_adc%d" % lane, 8000,
                dict(BASE, seed=20 + lane, skew_words=LIMIT_SKEW, frame_offset_words=frame_offset(LIMIT_SKEW),
                     ppm=-25.0 + 10.0 * lane, start_error=(0.7, -0.6, 0.5, -0.75)[lane], drift=(0.02, -0.05, 0.07, -0.03),
                     carrier_phase=0.4 + lane, carrier_offset_hz=100e3))
    case.power_on()
    case.adc_reset(lane, 3000)
    return case


def reset_stale():
    # Lane 0 is reset four words after its marker, in the middle of the three to six
    # words that leave the marker block inside the lane when the reset arrives. The
    # other lanes' markers of that frame follow the release within the skew limit.
    skew_words = (0, 22, 30, 40)
    case = Case("reset_stale", 6000, dict(BASE, seed=25, skew_words=skew_words,
                                          frame_offset_words=frame_offset(skew_words), ppm=12.0, start_error=-0.45,
                                          drift=(0.03, 0.0, -0.04, 0.05), carrier_phase=1.1, carrier_offset_hz=70e3))
    case.power_on()
    case.adc_reset_stale(0, 2000, 4, 8)
    return case


def skew():
    skew_words = (0, LIMIT_WORDS * 19 // 64, LIMIT_WORDS * 37 // 64, LIMIT_WORDS)
    late = (0, 0, 0, 1)
    case = Case("skew", 12000, dict(BASE, seed=30, skew_words=skew_words, late_words=late,
                                    frame_offset_words=frame_offset(skew_words, late),
                                    ppm=5.0, start_error=-0.7, drift=(0.0, 0.2, 0.0, -0.1),
                                    drift_rate=(0.0, 0.0, 2.4e-4, 0.0), ramp_start_block=2400,
                                    carrier_phase=1.3, carrier_offset_hz=60e3))
    case.power_on(late_lanes=(3,))
    return case


def drift():
    skew_words = (0, 2, 1, 0)
    case = Case("drift", 10000, dict(BASE, seed=40, skew_words=skew_words, frame_offset_words=frame_offset(skew_words),
                                     ppm=0.0, start_error=0.65, drift=(0.0, 0.1, 0.5, 0.0),
                                     carrier_phase=-0.3, carrier_offset_hz=40e3))
    case.power_on()
    return case


def phase():
    skew_words = (3, 1, 0, 2)
    case = Case("phase", 10000, dict(BASE, seed=50, skew_words=skew_words, frame_offset_words=frame_offset(skew_words),
                                     ppm=50.0, start_error=0.8, drift=(0.0, 0.04, -0.02, 0.03),
                                     carrier_phase=2.5, carrier_offset_hz=-250e3))
    case.power_on()
    return case


def config():
    skew_words = (0, 4, 2, 7)
    case = Case("config", 8000, dict(BASE, seed=60, skew_words=skew_words, frame_offset_words=frame_offset(skew_words),
                                     ppm=-30.0, start_error=-0.5, drift=(0.06, 0.0, -0.03, 0.05),
                                     carrier_phase=0.9, carrier_offset_hz=-60e3))
    case.power_on()
    gains = Registers(kp=64, ki=48, kd=80)
    case.config_write(2600, ADDRESS_LOOP_GAIN, gains.loop_gain_word())
    case.config_write(2640, ADDRESS_DRIFT_HOLD, 512)
    case.reacquire(3200)
    return case


def reach():
    # At the skew limit lane 0's delay line starts about 63 words deep. Lane 0's delay
    # then falls and lane 3's grows by 0.017 output samples a block each, about as fast
    # as a drift tracker with KD = 127 follows, so lane 0 passes 126 words after some
    # 30,000 blocks. The wide roll-off gives the detector its steepest slope, and frames
    # of 8,200 samples let the next acquisition pair the same markers wherever the
    # design sees the overflow. That acquisition runs at the reset gains and DRIFT_HOLD,
    # so its depths stay where the skew puts them.
    #
    # A small change in the tracker's lag moves the overflow by hundreds of blocks, and
    # other clock periods move it that much (the carrier turns less per sample at a
    # faster clk_adc). Where the overflow span meets a marker, the ramp starts later.
    for ramp_start in REACH_RAMP_STARTS:
        case = Case("reach", REACH_CYCLES, dict(BASE, seed=90, amplitude=115.0, rolloff=1.0, noise=0.5,
                                                frame_target=8192, skew_words=LIMIT_SKEW,
                                                frame_offset_words=frame_offset(LIMIT_SKEW), ppm=0.0, start_error=0.3,
                                                drift_rate=(-REACH_RATE, 0.0, 0.0, REACH_RATE),
                                                ramp_start_block=ramp_start, carrier_phase=0.5, carrier_offset_hz=50e3))
        case.power_on()
        case.config_write(100, ADDRESS_LOOP_GAIN, Registers(kd=127).loop_gain_word())
        case.config_write(110, ADDRESS_DRIFT_HOLD, 16)
        case.config_write(2000, ADDRESS_LOOP_GAIN, Registers().loop_gain_word())
        case.config_write(2010, ADDRESS_DRIFT_HOLD, PKG["DRIFT_HOLD_RESET"])
        try:
            case.ring_overflow()
        except AmbiguousAcquisition as error:
            last_error = error
            continue
        return case
    raise last_error


REACH_CYCLES = 34800
REACH_RATE = 0.017
REACH_RAMP_STARTS = (400, 500, 600, 700)


# Together with 1.3 and the nominal ratio of the other runs, these reach every pair of
# output and tap base that the interpolator can select.
TAPS_RATIOS = (0.75, 1.6, 1.95, 0.3, 0.52, 0.05, 0.14, 0.9, 0.35, 0.57)


def ratio_word(ratio):
    return int(round(ratio * (1 << 15)))


def taps():
    # Clipped full-scale samples drive every Farrow output into saturation, and each
    # acquisition takes another NOM_RATIO, so that over the case every output meets
    # every tap base it can select, with the last bases clamped to P. For example
    # r = 0.75 puts output 2 on base 0, r = 1.6 output 6 on base 8 and r = 1.95 output
    # 5 on base 9. In the next acquisition the steepest RATE_SLOPE and the largest KI
    # move the ratio by several steps from one block to the next. The last one runs at
    # the nominal ratio with a negative KD for drift trackers that start after 100 blocks.
    skew_words = (2, 3, 0, 1)
    case = Case("taps", 13800, dict(BASE, seed=70, amplitude=115.0, skew_words=skew_words,
                                    frame_offset_words=frame_offset(skew_words), ppm=-10.0, start_error=0.3,
                                    drift=(0.0, 0.05, -0.04, 0.02), carrier_phase=1.7, carrier_offset_hz=90e3),
                held_window_rule=False)
    case.power_on()
    case.config_write(100, ADDRESS_DRIFT_HOLD, 0xFFFF)
    case.config_write(110, ADDRESS_NOM_RATIO, ratio_word(TAPS_RATIOS[0]))
    for number, ratio in enumerate(TAPS_RATIOS[1:]):
        start = 1000 * (number + 1)
        case.config_write(start - 100, ADDRESS_NOM_RATIO, ratio_word(ratio))
        case.reacquire(start)
    start = 1000 * len(TAPS_RATIOS)
    case.config_write(start - 100, ADDRESS_NOM_RATIO, ratio_word(1.3))
    case.config_write(start - 90, ADDRESS_RATE_SLOPE, 0x8000)
    case.config_write(start - 80, ADDRESS_LOOP_GAIN, Registers(kp=16, ki=127, kd=0).loop_gain_word())
    case.reacquire(start)
    start += 1500
    case.config_write(start - 100, ADDRESS_NOM_RATIO, PKG["NOM_RATIO_RESET"])
    case.config_write(start - 90, ADDRESS_RATE_SLOPE, PKG["RATE_SLOPE_RESET"] & 0xFFFF)
    case.config_write(start - 80, ADDRESS_LOOP_GAIN, Registers(kd=-80).loop_gain_word())
    case.config_write(start - 70, ADDRESS_DRIFT_HOLD, 100)
    case.reacquire(start)
    return case


def capture():
    # Lane 0, whose capture side the lane-level checks watch: an ADC reset in idle, and
    # one whose first kept word meets a stalled clk_adc.
    skew_words = (1, 0, 3, 2)
    case = Case("capture", 7000, dict(BASE, seed=80, skew_words=skew_words, frame_offset_words=frame_offset(skew_words),
                                      ppm=15.0, start_error=-0.4, drift=(0.04, 0.0, -0.05, 0.03),
                                      carrier_phase=-2.2, carrier_offset_hz=-90e3))
    case.power_on()
    case.idle(1500, 2800, reset_lane=0)
    case.adc_reset_stall(0, 4300, 16)
    return case


def idle_stale():
    # Lane 0's ADC is 40 words late, so its markers come 80 blocks after the others'
    # and it is the reference lane. Eleven idle entries sweep lane 0's marker edge from
    # 2 ns before the RUN = 0 event's cycle to 8 ns after it, in steps of 1 ns.
    skew_words = (40, 0, 0, 0)
    case = Case("idle_stale", 26000, dict(BASE, seed=85, frame_target=4000, skew_words=skew_words,
                                          frame_offset_words=frame_offset(skew_words), ppm=-8.0, start_error=0.5,
                                          drift=(0.02, -0.04, 0.0, 0.05), carrier_phase=-0.6, carrier_offset_hz=110e3))
    case.power_on()
    case.idle_stale_sweep(0, 1500, range(-2000, 8001, 1000), 5)
    return case


RUNS = {
    "workload": workload,
    "idle": idle,
    "reset_core": reset_core,
    "reset_core_late": reset_core_late,
    "reset_core_wrap": reset_core_wrap,
    "reset_adc0": lambda: reset_adc(0),
    "reset_adc1": lambda: reset_adc(1),
    "reset_adc2": lambda: reset_adc(2),
    "reset_adc3": lambda: reset_adc(3),
    "reset_stale": reset_stale,
    "skew": skew,
    "drift": drift,
    "phase": phase,
    "config": config,
    "taps": taps,
    "capture": capture,
    "idle_stale": idle_stale,
    "reach": reach,
}


def throughput_window(case, segments):
    lock = segments[0].lock
    first = cycle_at_block(lock) + 200
    last = case.cycles - 200
    if last - first + 1 < 20000:
        raise ValueError("%s: throughput window of %d cycles is too short" % (case.name, last - first + 1))
    return first, last


def generate_run(name, root):
    case = RUNS[name]()
    segments = build_segments(case)
    report = summarize(case, segments)
    if case.window:
        case.window_cycles = throughput_window(case, segments)
    write_case(case, segments, root)
    words = sum(len(s.words) for s in segments)
    head = "%s: %d cycles, %d segments, %d words" % (name, case.cycles, len(segments), words)
    return [head] + report


def main():
    here = os.path.dirname(os.path.abspath(__file__))
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=os.path.join(here, "..", "tests", "cases"))
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--core-ps", type=int, default=RELEASE_CORE_PERIOD_PS, help="clk_core period")
    parser.add_argument("--adc-ps", type=int, default=RELEASE_ADC_PERIOD_PS, help="clk_adc period, in whole ps")
    parser.add_argument("runs", nargs="*", default=list(RUNS))
    options = parser.parse_args()
    unknown = [name for name in options.runs if name not in RUNS]
    if unknown:
        parser.error("unknown run " + ", ".join(unknown))

    periods = (options.core_ps, options.adc_ps)
    with ProcessPoolExecutor(max_workers=options.jobs, initializer=set_periods, initargs=periods) as pool:
        reports = pool.map(generate_run, options.runs, [options.out] * len(options.runs))
        for lines in reports:
            print("\n".join(lines))
            sys.stdout.flush()


if __name__ == "__main__":
    main()
