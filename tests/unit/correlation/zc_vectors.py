#!/usr/bin/env python3
"""Pass stimulus and expected transform input for the prach_zc testbench."""

import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "model"))
import zc  # noqa: E402

# Header word: bit 0 load a root before the pass, bits 10:1 root, bit 11 size,
# bit 12 inverse, bit 13 first stream, bit 14 last stream, bits 17:15 stream,
# bit 18 slot, bits 31:20 idle cycles after the pass


def header(load, root, size, inverse, first, last, stream, slot, gap):
    return (load | root << 1 | size << 11 | inverse << 12 | first << 13 | last << 14
            | stream << 15 | slot << 18 | gap << 20)


def spectrum(rng, points, scale):
    data_i = rng.integers(-scale, scale, points, endpoint=True)
    data_q = rng.integers(-scale, scale, points, endpoint=True)
    return data_i, data_q


def pack(data_i, data_q):
    return [(int(i) & 0xFFFF) | (int(q) & 0xFFFF) << 16 for i, q in zip(data_i, data_q)]


def build(seed):
    rng = np.random.default_rng(seed)
    stimulus = []
    expected = []
    passes = 0

    # Jobs of (size code, roots, streams a root)
    jobs = [
        (0, [1, 2, 129], 2),
        (1, [1, 138, 5], 2),
        (0, [838], 1),
        (1, [2, 70], 1),
    ]
    slot = 0
    for size, roots, streams in jobs:
        points = 256 if size else 1024
        # Forward passes of two streams, the first root loaded ahead
        for stream in range(2):
            data = spectrum(rng, points, 32767)
            load = 1 if stream == 0 else 0
            stimulus.append(header(load, roots[0], size, 0, 0, 0, stream, 0, int(rng.integers(0, 4))))
            stimulus += pack(*data)
            expected += pack(*zc.forward(data))
            passes += 1
        for r, root in enumerate(roots):
            for stream in range(streams):
                scale = 32767 if (r + stream) % 3 == 2 else 12000
                data = spectrum(rng, points, scale)
                # Load the next root once this one is active
                load = 1 if (stream == 0 and r + 1 < len(roots)) else 0
                next_root = roots[r + 1] if load else root
                first = 1 if stream == 0 else 0
                last = 1 if stream == streams - 1 else 0
                stimulus.append(header(load, next_root, size, 1, first, last, stream, slot,
                                       int(rng.integers(0, 3))))
                stimulus += pack(*data)
                expected += pack(*zc.correlate(data, root, points))
                passes += 1
            slot ^= 1
    return passes, stimulus, expected


def write(folder, seed=1):
    os.makedirs(folder, exist_ok=True)
    passes, stimulus, expected = build(seed)
    with open(os.path.join(folder, "zc_stimulus.hex"), "w") as f:
        f.write("\n".join("%08x" % word for word in stimulus) + "\n")
    with open(os.path.join(folder, "zc_expected.hex"), "w") as f:
        f.write("\n".join("%08x" % word for word in expected) + "\n")
    with open(os.path.join(folder, "zc_counts.hex"), "w") as f:
        f.write("%08x\n%08x\n%08x\n" % (passes, len(stimulus), len(expected)))
    return passes, len(expected)


if __name__ == "__main__":
    folder = sys.argv[1] if len(sys.argv) > 1 else "build/correlation/vectors"
    print("zc vectors: %d passes, %d points" % write(folder))
