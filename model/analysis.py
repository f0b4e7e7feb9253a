"""Measurements on a traced segment: timing error, symbol alignment and decisions."""

import numpy as np


def ontime_samples(segment, stim, lane_samples):
    """Per lane: arrays of block, symbol index and symbol-grid position of each on-time output."""
    result = []
    for lane in range(4):
        blocks, arrivals = [], []
        for entry in segment.trace:
            phase, carry, parity, taps, ontime, error = entry["lanes"][lane]
            ratio = entry["ratio"]
            first = (4096 - (phase >> 12)) * ratio
            for j in range(parity, lane_samples - 1 + carry, 2):
                offset = (first + j * (ratio << 12)) / float(1 << 27)
                blocks.append(entry["m"])
                arrivals.append(lane_samples * entry["m"] + offset)
        arrivals = np.array(arrivals)
        symbols = segment.first_symbol[lane] + np.arange(len(arrivals))
        positions = stim.symbol_time(lane, stim.sampling_index(lane, arrivals))
        result.append((np.array(blocks), symbols, positions))
    return result


def timing_errors(samples):
    """Timing error of each on-time output in output samples, and its symbol offset."""
    result = []
    for blocks, symbols, positions in samples:
        nearest = np.rint(positions)
        result.append((blocks, 2.0 * (positions - nearest), (nearest - symbols).astype(np.int64)))
    return result


def lock_block(errors, m0, threshold=0.1):
    """First block from which every lane's timing error stays within the threshold."""
    last_bad = m0
    for blocks, error, offset in errors:
        bad = np.flatnonzero(np.abs(error) > threshold)
        if len(bad):
            last_bad = max(last_bad, int(blocks[bad[-1]]) + 1)
    return last_bad


def symbol_offsets(errors, from_block):
    """Distinct symbol offsets (transmitted index minus symbol index) per lane after from_block."""
    result = []
    for blocks, error, offset in errors:
        result.append(sorted(set(offset[blocks >= from_block].tolist())))
    return result


def decision_errors(segment, stim, offset, from_symbol, lane_samples):
    """Count decision errors per polarization on the output words from symbol index from_symbol."""
    half = lane_samples // 2
    first_transmitted = stim.symbols["first"]
    counts = []
    for pol in range(2):
        received = []
        indices = []
        for n, (x_out, y_out) in enumerate(segment.points):
            points = x_out if pol == 0 else y_out
            for i, (si, sq) in enumerate(points):
                index = segment.read_start * 8 + n * half + i
                if index >= from_symbol:
                    received.append(complex(si, sq))
                    indices.append(index)
        if not received:
            counts.append((0, 0))
            continue
        received = np.array(received)
        sent = stim.symbols["points"][pol][np.array(indices) + offset - first_transmitted]
        best = None
        for turn in range(4):
            expected = sent * (1j ** turn)
            wrong = int(np.sum((np.sign(received.real) != np.sign(expected.real)) |
                               (np.sign(received.imag) != np.sign(expected.imag))))
            if best is None or wrong < best:
                best = wrong
        counts.append((best, len(received)))
    return counts
