#!/usr/bin/env python3
"""Checks of the reference model, its design rules and the generated cases."""

import filecmp
import math
import os
import sys
import tempfile
import traceback

import numpy as np

import analysis
import channel
import gen_cases
import gen_phase_table
import tcr_model
from tcr_model import PKG, ModelCheckError

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.join(HERE, "..")
P = PKG["LANE_SAMPLES"]
TESTS = []
BUILT = {}


def test(function):
    TESTS.append(function)
    return function


def fraction24(value):
    return int(round(value * (1 << 24)))


def built(name):
    """Case, segments and per-segment timing analysis of a run, built once."""
    if name not in BUILT:
        case = gen_cases.RUNS[name]()
        segments = gen_cases.build_segments(case)
        gen_cases.summarize(case, segments)
        if case.window:
            case.window_cycles = gen_cases.throughput_window(case, segments)
        studies = []
        for segment in segments:
            samples = analysis.ontime_samples(segment, case.stim, P)
            studies.append(analysis.timing_errors(samples))
        BUILT[name] = (case, segments, studies)
    return BUILT[name]


def symbol_after(segment, stim, block):
    samples = analysis.ontime_samples(segment, stim, P)
    blocks, symbols, positions = samples[0]
    return int(symbols[np.flatnonzero(blocks >= block)[0]])


def expect_failure(function, *args):
    try:
        function(*args)
    except ModelCheckError:
        return
    raise AssertionError("%s did not flag the bad input" % function.__name__)


# phase table

@test
def phase_table_values():
    for k in (0, 32, 64, 100, 128, 200):
        assert gen_phase_table.PHASE_COS[k] == gen_phase_table.round_half_away(511 * math.cos(2 * math.pi * k / 256))
        assert gen_phase_table.PHASE_SIN[k] == gen_phase_table.round_half_away(511 * math.sin(2 * math.pi * k / 256))
    assert gen_phase_table.PHASE_COS[64] == 0 and gen_phase_table.PHASE_SIN[192] == -511
    assert gen_phase_table.CORDIC_ANGLE[0] == 8192 and gen_phase_table.CORDIC_ANGLE[11] == 5
    assert gen_phase_table.round_half_away(-2.5) == -3 and gen_phase_table.round_half_away(2.5) == 3


@test
def phase_table_header_is_current():
    with open(os.path.join(ROOT, "rtl", "tcr_phase_table.svh")) as handle:
        committed = handle.read()
    assert committed == gen_phase_table.header_text(), "rtl/tcr_phase_table.svh differs from its generator"


# interpolator control, R1 and R2

@test
def directed_r1_block_needs_held_window():
    # the design review's block: P = 8, r = 25/24, f = 0.68, u = +0.001, phase 0.3195
    held_window_block(8, (17 << 24) // 25, fraction24(0.3195))

    # the same hazard at the package size, just past the carry threshold
    step = PKG["NOM_STEP_RESET"] + fraction24(0.001)
    held_window_block(P, PKG["NOM_STEP_RESET"], (1 << 24) - step + fraction24(0.0005))


def held_window_block(lanes, nominal, phase):
    ratio = (25 << 15) // 24
    step = nominal + fraction24(0.001)
    carry = (phase + step) >> 24
    assert carry == 1, "the directed block must carry"
    taps = tap_positions_checked(phase, carry, ratio, lanes)
    assert len(taps) == lanes
    base, mu = taps[-1]
    assert base == lanes, "last output should sit at the block end, base %d" % base
    last_position = ((4096 - (phase >> 12)) * ratio + (lanes - 1) * (ratio << 12)) / float(1 << 27)
    assert lanes < last_position < lanes + 0.002, last_position

    # x2 of the last output is the third sample of the next block
    window = list(range(-1, lanes + 3))
    tcr_model.interpolate(window, taps)
    try:
        tcr_model.interpolate(window[:lanes + 3], taps)
    except IndexError:
        return
    raise AssertionError("a window without the third held sample still served the block")


def tap_positions_checked(phase, carry, ratio, lanes):
    taps = tcr_model.tap_positions(phase, carry, ratio, lanes)
    for base, mu in taps:
        assert 0 <= base <= lanes and 0 <= mu < 256
    return taps


@test
def tap_base_rule_flags_bad_ratio():
    expect_failure(tcr_model.tap_positions, 0, 1, int(1.2 * (1 << 15)), P)


@test
def lane_count_follows_own_carry():
    # the design review's drift case at P = 8
    f = (17 << 24) // 25
    nco = fraction24(0.25)
    lane = nco + fraction24(0.1)
    assert (nco + f) >> 24 == 0
    assert (lane + f) >> 24 == 1
    taps = tcr_model.tap_positions(lane, (lane + f) >> 24, PKG["NOM_RATIO_RESET"], 8)
    assert len(taps) == 8


# Farrow, Gardner, CORDIC

@test
def farrow_end_points_and_ramp():
    assert tcr_model.farrow(5, 10, 20, 30, 0) == 10
    for mu in range(0, 256, 16):
        value = tcr_model.farrow(-3, 0, 3, 6, mu)
        assert abs(value - 3 * mu / 256.0) <= 1, (mu, value)
    assert tcr_model.farrow(-128, 127, 127, -128, 128) == 127
    assert tcr_model.farrow(127, -128, -128, 127, 128) == -128


@test
def gardner_sign_when_late():
    detector = tcr_model.Gardner()
    samples, error = detector.block([40, -10, -40, 10, 40], 0)
    assert samples == [40, -40, 40]
    assert error > 0, error


@test
def cordic_and_unwrap():
    for angle in (0.1, 1.0, 2.0, 3.0, -2.5, -0.4):
        x0 = int(round(20000 * math.cos(angle)))
        y0 = int(round(20000 * math.sin(angle)))
        z = tcr_model.cordic_vector(x0, y0)
        measured = (z / 65536.0) * 2 * math.pi
        difference = (measured - angle + math.pi) % (2 * math.pi) - math.pi
        assert abs(difference) < 0.002, (angle, measured)
    theta = 0
    for step in range(40):
        true = (step * 600) % 65536
        theta = tcr_model.unwrap((4 * true) % 65536, theta)
        assert theta == true, (step, theta, true)


# seeding, acquisition and delay lines

@test
def seeds_give_common_symbols():
    f = PKG["NOM_STEP_RESET"]
    assert tcr_model.seeds([0], f) == [(0, 0, 0)]
    for db in (1, 2, 3, 64, 130):
        phase, parity, first = tcr_model.seeds([db], f)[0]
        whole = (db * ((P - 1) * (1 << 24) + f)) >> 24
        assert parity == whole & 1
        assert 2 * first + 1 in (whole + 1, whole + 2)


@test
def acquisition_pairs_one_frame():
    limit = PKG["SKEW_LIMIT_BLOCKS"]
    markers = [[100, 612], [40 + limit, 552 + limit], [100 + limit, 612 + limit], [70 + limit, 582 + limit]]
    end, reference, skew, last = tcr_model.acquire(markers, 0)
    assert (end, reference, skew) == (100 + limit, 2, [limit, 60, 0, 30]), (end, reference, skew)
    end, reference, skew, last = tcr_model.acquire(markers, 101)
    assert last == [612, 552 + limit, 612 + limit, 582 + limit] and reference == 2
    assert tcr_model.acquire([[100], [100], [100], [101 + limit]], 0) is None
    end, reference, skew, last = tcr_model.acquire([[50], [50], [50], [50]], 0)
    assert reference == 0 and skew == [0, 0, 0, 0]


@test
def delay_line_overflow_is_flagged():
    lines = tcr_model.DelayLines([0, 0, 0, 0])
    lines.write(0, [1] * 8 * 130)
    expect_failure(lines.check_depth)
    assert lines.check_depth(allow_overflow=True) == [0] and lines.spread() == 130
    lines = tcr_model.DelayLines([0, 0, 0, 0])
    for lane in range(4):
        lines.write(lane, [lane] * 8 * 20)
    lines.check_depth()
    words = lines.reads()
    assert len(words) == 19 and lines.read_index == 19


# runs

@test
def workload_locks_and_decides():
    case, segments, studies = built("workload")
    segment, errors = segments[0], studies[0]
    lock = analysis.lock_block(errors, segment.m0)
    assert lock - segment.m0 <= 2000, "lock after %d blocks" % (lock - segment.m0)
    offsets = analysis.symbol_offsets(errors, lock)
    assert all(o == offsets[0] for o in offsets) and len(offsets[0]) == 1, offsets
    start = symbol_after(segment, case.stim, lock + 64)
    counts = analysis.decision_errors(segment, case.stim, offsets[0][0], start, P)
    assert all(wrong == 0 and total > 70000 for wrong, total in counts), counts
    first, last = case.window_cycles
    assert last - first + 1 >= 20000


@test
def drift_trackers_converge():
    case, segments, studies = built("drift")
    segment, errors = segments[0], studies[0]
    lock = analysis.lock_block(errors, segment.m0)
    assert lock - segment.m0 <= 2000, "lock after %d blocks" % (lock - segment.m0)
    for lane, (blocks, error, offset) in enumerate(errors):
        tail = error[blocks >= segment.m0 + 3000]
        assert abs(np.mean(tail)) < 0.02 and np.std(tail) < 0.03, (lane, np.mean(tail), np.std(tail))
    offsets = analysis.symbol_offsets(errors, lock)
    assert all(o == offsets[0] for o in offsets) and len(offsets[0]) == 1, offsets
    start = symbol_after(segment, case.stim, lock + 64)
    counts = analysis.decision_errors(segment, case.stim, offsets[0][0], start, P)
    assert all(wrong == 0 for wrong, total in counts), counts


@test
def skew_case_aligns_lanes():
    case, segments, studies = built("skew")
    segment, errors = segments[0], studies[0]
    assert PKG["SKEW_LIMIT_BLOCKS"] - 2 < max(segment.skew_blocks) <= PKG["SKEW_LIMIT_BLOCKS"], segment.skew_blocks
    lock = analysis.lock_block(errors, segment.m0)
    offsets = analysis.symbol_offsets(errors, lock)
    assert all(o == offsets[0] for o in offsets) and len(offsets[0]) == 1, offsets
    start = symbol_after(segment, case.stim, lock + 64)
    counts = analysis.decision_errors(segment, case.stim, offsets[0][0], start, P)
    assert all(wrong == 0 for wrong, total in counts), counts

    # the ramp must move lane 2 by at least one output sample against lane 0
    ramp = case.stim.ramp_start_block
    extra = sum(e["loop"]["carry"][2] - e["loop"]["carry"][0] for e in segment.trace if e["m"] >= ramp)
    assert extra <= -1, "lane 2 made %d extra outputs" % extra


@test
def phase_case_uses_held_window():
    case, segments, studies = built("phase")
    segment, errors = segments[0], studies[0]
    assert segment.held_window_uses > 0
    lock = analysis.lock_block(errors, segment.m0)
    assert lock - segment.m0 <= 2000
    offsets = analysis.symbol_offsets(errors, lock)
    start = symbol_after(segment, case.stim, lock + 64)
    counts = analysis.decision_errors(segment, case.stim, offsets[0][0], start, P)
    assert all(wrong == 0 for wrong, total in counts), counts


def locked_and_clean(case, segment, errors):
    lock = analysis.lock_block(errors, segment.m0)
    assert lock - segment.m0 <= 2000, "lock after %d blocks" % (lock - segment.m0)
    offsets = analysis.symbol_offsets(errors, lock)
    assert all(o == offsets[0] for o in offsets) and len(offsets[0]) == 1, offsets
    start = symbol_after(segment, case.stim, lock + 64)
    counts = analysis.decision_errors(segment, case.stim, offsets[0][0], start, P)
    assert all(wrong == 0 for wrong, total in counts), counts


@test
def config_write_waits_for_next_acquisition():
    case, segments, studies = built("config")
    assert len(segments) == 2
    defaults = tcr_model.Registers()
    assert segments[0].registers == defaults
    second = segments[1].registers
    assert (second.kp, second.ki, second.kd, second.drift_hold) == (64, 48, 80, 512), second
    for segment, errors in zip(segments, studies):
        locked_and_clean(case, segment, errors)


@test
def adc_reset_relocks():
    case, segments, studies = built("reset_adc2")
    assert len(segments) == 2
    assert segments[0].skew_blocks == segments[1].skew_blocks
    for segment, errors in zip(segments, studies):
        locked_and_clean(case, segment, errors)


@test
def misaligned_lane_is_caught():
    stim = channel.Stimulus(seed=99, words=3000, lane_samples=P, skew_words=(0, 1, 0, 2), frame_offset_words=-150,
                            timing_offset=0.4, carrier_phase=0.5, rolloff=0.35)
    samples, flags = channel.generate(stim)
    markers = channel.marker_blocks(flags)
    end, reference, skew, last = tcr_model.acquire(markers, 0)
    m0 = last[reference] + PKG["N_START"]

    def decisions(streams):
        segment = tcr_model.run_segment(streams, m0, reference, skew, tcr_model.Registers(), 10 ** 9, trace=True)
        errors = analysis.timing_errors(analysis.ontime_samples(segment, stim, P))
        offset = analysis.symbol_offsets(errors, m0 + 2500)[0][0]
        start = symbol_after(segment, stim, m0 + 2500)
        return analysis.decision_errors(segment, stim, offset, start, P)

    good = decisions(samples)
    assert all(wrong == 0 for wrong, total in good), good

    # lane 1 data two samples behind its own frame marker puts X-Q one symbol off X-I
    samples[1] = np.concatenate([np.zeros(2, dtype=samples[1].dtype), samples[1][:-2]])
    bad = decisions(samples)
    assert bad[0][0] > bad[0][1] // 4 and bad[1][0] == 0, "decisions did not show the slip: %s" % bad


@test
def taps_case_reaches_edge_bases():
    case, segments, studies = built("taps")
    reached = set()
    low = 0
    for number, segment in enumerate(segments):
        for entry in segment.trace:
            m = entry["m"]
            for lane in range(4):
                taps = entry["lanes"][lane][3]
                window = case.samples[lane][P * m - 1:P * m + P + 3].tolist()
                for index, (base, mu) in enumerate(taps):
                    reached.add((number, index + 1, base))
                    if index == 4 and unclamped_farrow(*window[base:base + 4], mu) < -128:
                        low += 1
    for number, output, base in ((0, 2, 0), (1, 6, 8), (2, 5, 9)):
        assert (number, output, base) in reached, "segment %d never puts output %d on base %d" % (number, output, base)
    assert low > 500, "output 5 saturates low only %d times" % low
    assert any(segment.held_window_uses > 1000 for segment in segments)
    sloped = segments[-2]
    assert sloped.registers.rate_slope == -32768 and sloped.registers.ki == 127
    steps = [abs(b["ratio"] - a["ratio"]) for a, b in zip(sloped.trace, sloped.trace[1:])]
    assert sum(step >= 4 for step in steps) > 150, "the ratio seldom moves by 4 steps in a block"
    last = segments[-1]
    assert last.registers.kd < 0 and sum(1 for entry in last.trace if any(entry["loop"]["dl"])) > 1000

    # with the nominal ratio of the other runs, every output meets every base it can select
    nominal = set()
    for phase in range(0, 1 << 24, 1 << 12):
        for index, (base, mu) in enumerate(tcr_model.tap_positions(phase, 1, PKG["NOM_RATIO_RESET"])):
            nominal.add((index + 1, base))
    selectable = {(j, b) for j in range(1, P + 1) for b in range(min(2 * j - 1, P) + 1)}
    missing = selectable - nominal - {(output, base) for number, output, base in reached}
    assert not missing, "pairs of output and tap base never reached: %s" % sorted(missing)


def unclamped_farrow(xm1, x0, x1, x2, mu):
    s2 = xm1 - x0 - x1 + x2
    s1 = -xm1 - x0 + 3 * x1 - x2
    return x0 + ((((s2 * mu) >> 8) + s1) * mu >> 9)


@test
def capture_case_stalls_on_a_marker():
    case, segments, studies = built("capture")
    events = {event.kind: event for event in case.events if event.kind >= gen_cases.KIND_ADC_RESET}
    release = max(e.time for e in case.events if e.kind == gen_cases.KIND_ADC_RELEASE and e.arg == 0)
    hold = events[gen_cases.KIND_ADC_HOLD]
    first_kept = release + gen_cases.FIRST_KEPT_WORD
    assert hold.time == first_kept + 1 and hold.arg >= 8
    assert 2 * first_kept in case.markers[0]
    assert len(segments) == 3


@test
def core_resets_cover_the_pointer_wrap():
    case = gen_cases.RUNS["reset_core_wrap"]()
    resets = sorted((e.time, e.kind) for e in case.events if e.kind in (gen_cases.KIND_CORE_RESET, gen_cases.KIND_CORE_RELEASE))
    pairs = list(zip(resets[2::2], resets[3::2]))
    assert all(a[1] == gen_cases.KIND_CORE_RESET and r[1] == gen_cases.KIND_CORE_RELEASE for a, r in pairs)
    restart = gen_cases.POWER_ON_RELEASE_WORD + gen_cases.FIRST_KEPT_WORD
    at_reset, at_release = set(), set()
    for (assertion, _), (release, _) in pairs:
        assert release - assertion >= 16, "core reset of %d cycles at %d" % (release - assertion, assertion)
        at_reset.add((gen_cases.first_edge_after(assertion) - restart) % gen_cases.POINTER_WRAP)
        release_edge = gen_cases.first_edge_after(release)
        at_release.add((release_edge - gen_cases.POWER_ON_RELEASE_WORD - gen_cases.FIRST_KEPT_WORD) % gen_cases.POINTER_WRAP)
        restart = release_edge + 1
    assert len(at_reset) == gen_cases.POINTER_WRAP and len(at_release) == gen_cases.POINTER_WRAP


@test
def reach_case_overflows_lane_zero():
    case, segments, studies = built("reach")
    first, second = segments
    block, lanes = first.overflow
    assert lanes == [0] and first.overflow_from < block, first.overflow
    assert first.skew_blocks == second.skew_blocks and max(first.skew_blocks) > PKG["SKEW_LIMIT_BLOCKS"] - 4
    assert second.overflow is None and second.max_depth < PKG["RING_WORDS"] // 2 + 2

    # lane 0 starts about half a ring ahead of the read index and drifts the rest of the way
    start = max(entry["depth"][0] for entry in first.trace[200:400])
    assert PKG["RING_WORDS"] // 2 - 4 <= start <= PKG["RING_WORDS"] // 2, start
    events = [event for event in case.events if event.kind == gen_cases.KIND_RING_OVERFLOW]
    assert len(events) == 1 and events[0].arg == 0


@test
def cases_regenerate_identically():
    missing = []
    with tempfile.TemporaryDirectory() as folder:
        for name in ("workload", "drift", "skew", "phase", "taps", "capture", "reach"):
            case, segments, studies = built(name)
            gen_cases.write_case(case, segments, folder)
            for item in ("meta", "adc0", "adc1", "adc2", "adc3", "events", "expected"):
                committed = os.path.join(ROOT, "tests", "cases", name, item + ".hex")
                fresh = os.path.join(folder, name, item + ".hex")
                if not os.path.exists(committed) or not filecmp.cmp(committed, fresh, shallow=False):
                    missing.append("%s/%s" % (name, item))
    assert not missing, "stale or missing case files: " + ", ".join(missing)


def main():
    passed = failed = 0
    for function in TESTS:
        try:
            function()
        except Exception:
            failed += 1
            print("FAIL %s" % function.__name__)
            traceback.print_exc(limit=3)
        else:
            passed += 1
            print("pass %s" % function.__name__)
        sys.stdout.flush()
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
