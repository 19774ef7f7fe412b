#!/usr/bin/env python3
"""Inverse-transform outputs, root settings and expected packets for the prach_detector testbench."""

import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "model"))
import detector  # noqa: E402

STREAMS = 8

# Scenarios: (name, size, window spacing with 8 fraction bits, window count, threshold, roots)
SCENARIOS = [
    ("lte_ncs13", 1024, round(13 * 1024 / 839 * 256), 64, detector.fp16_encode(6), 3),
    ("lte_one_window", 1024, 262143, 1, detector.fp16_encode(20), 2),
    ("lte_two_windows", 1024, round(419.5 * 256), 2, detector.fp16_encode(10), 2),
    ("lte_empty_gap", 1024, 16 * 256, 64, detector.fp16_encode(8), 2),
    ("nr_smallest", 256, 512, 64, detector.fp16_encode(3), 3),
    ("nr_ncs13", 256, round(13 * 256 / 139 * 256), 10, detector.fp16_encode(6), 3),
    ("nr_all", 256, round(69.5 * 256), 3, 0, 2),
    ("nr_every", 256, 512, 64, 0, 2),
    ("nr_quiet", 256, round(13 * 256 / 139 * 256), 10, detector.fp16_encode(10), 2),
]


def bit_reverse(value, bits):
    return int(format(value, "0%db" % bits)[::-1], 2)


def make_root(rng, points, window, shifts, zero_windows):
    """Eight streams of inverse-transform outputs in natural delay order."""
    outputs = []
    peaks = []
    for _ in range(int(rng.integers(1, 4))):
        v = int(rng.integers(0, shifts))
        start, length = detector.window_span(v, points, window)
        peaks.append((start + int(rng.integers(0, length))) % points)
    level = float(rng.choice([40.0, 300.0, 3000.0]))
    for stream in range(STREAMS):
        data_i = np.clip(np.round(rng.normal(0, level, points)), -32768, 32767).astype(np.int64)
        data_q = np.clip(np.round(rng.normal(0, level, points)), -32768, 32767).astype(np.int64)
        for delay in peaks:
            amplitude = rng.uniform(8, 30) * level
            phase = rng.uniform(0, 2 * np.pi)
            data_i[delay] = int(np.clip(round(amplitude * np.cos(phase)), -32768, 32767))
            data_q[delay] = int(np.clip(round(amplitude * np.sin(phase)), -32768, 32767))
        if stream == 3:
            data_i[points - 1] = -32768
            data_q[points - 1] = -32768
        for v in zero_windows:
            start, length = detector.window_span(v, points, window)
            data_i[start:start + length] = 0
            data_q[start:start + length] = 0
        outputs.append((data_i, data_q))
    return outputs


def root_info_word(header, size, window, shifts, threshold):
    """root_info_t packed: header, size, window, shifts, threshold."""
    fields = [(header["tech"], 1), (header["last_root"], 1), (header["overruns"], 4), (header["frame"], 10),
              (header["subframe"], 4), (header["occasion"], 3), (header["root_index"], 4), (header["root"], 10),
              (1 if size == 256 else 0, 1), (window, 18), (shifts, 7), (threshold, 16)]
    word = 0
    for value, width in fields:
        word = (word << width) | (value & ((1 << width) - 1))
    return word


def build(name, size, window, shifts, threshold, roots, seed):
    rng = np.random.default_rng(seed)
    infos = []
    data = []
    beats = []
    counts = []
    for r in range(roots):
        # Silence window 1 of nr_all's first root, and every window of
        # nr_quiet's first root and window 1 of its second
        zero_windows = []
        if name == "nr_all" and r == 0:
            zero_windows = [1]
        if name == "nr_quiet":
            zero_windows = list(range(shifts)) if r == 0 else [1]
        outputs = make_root(rng, size, window, shifts, zero_windows)
        header = {"tech": 1 if size == 256 else 0, "last_root": 1 if r == roots - 1 else 0,
                  "overruns": int(rng.integers(0, 16)), "frame": int(rng.integers(0, 1024)),
                  "subframe": int(rng.integers(0, 10)), "occasion": int(rng.integers(0, 6)),
                  "root_index": r + int(rng.integers(0, 8)), "root": int(rng.integers(1, 839 if size == 1024 else 139))}
        infos.append(root_info_word(header, size, window, shifts, threshold))
        profile = detector.profile(outputs)
        detections = detector.scan(profile, size, window, shifts, threshold)
        packet = detector.packet(header, detections, shifts)
        counts.append(len(packet))
        beats += [(int(last) << 64) | beat for beat, last in packet]
        bits = 10 if size == 1024 else 8
        for data_i, data_q in outputs:
            for position in range(size):
                delay = bit_reverse(position, bits)
                data.append((int(data_i[delay]) & 0xFFFF) | (int(data_q[delay]) & 0xFFFF) << 16)
    return infos, data, beats, counts


def write(folder, seed=7):
    summary = []
    for index, (name, size, window, shifts, threshold, roots) in enumerate(SCENARIOS):
        infos, data, beats, counts = build(name, size, window, shifts, threshold, roots, seed + index)
        path = os.path.join(folder, name)
        os.makedirs(path, exist_ok=True)
        with open(os.path.join(path, "roots.hex"), "w") as f:
            f.write("\n".join("%020x" % word for word in infos) + "\n")
        with open(os.path.join(path, "data.hex"), "w") as f:
            f.write("\n".join("%08x" % word for word in data) + "\n")
        with open(os.path.join(path, "beats.hex"), "w") as f:
            f.write("\n".join("%017x" % word for word in beats) + "\n")
        with open(os.path.join(path, "counts.hex"), "w") as f:
            f.write("%08x\n%08x\n" % (roots, size) + "".join("%08x\n" % c for c in counts))
        summary.append((name, sum(counts) - roots))
    return summary


if __name__ == "__main__":
    folder = sys.argv[1] if len(sys.argv) > 1 else "build/correlation/vectors"
    for name, detections in write(folder):
        print("detector vectors: %s, %d detections" % (name, detections))
