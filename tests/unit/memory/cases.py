"""Memory unit test cases."""

import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "model"))
import memory  # noqa: E402

FULL = memory.SAMPLE_MAX
NR_BURST_CYCLES = 32


class Feed:
    """Cycle-by-cycle front-end and capture inputs, one 64-bit line a cycle."""

    def __init__(self):
        self.lines = []

    def idle(self, cycles=1):
        self.lines.extend([0] * cycles)

    def start(self, lte=False, nr=False, repetitions=0):
        self.lines.append((int(lte) << 56) | (int(nr) << 57) | (repetitions << 52))

    def sample(self, tech, stream, index, point):
        line = (1 << 49) | (tech << 48) | (stream << 44) | (index << 32) | point
        self.lines.append(line)

    def write(self, path):
        with open(path, "w") as handle:
            handle.write("%016x\n" % len(self.lines))
            for line in self.lines:
                handle.write("%016x\n" % line)


def write_points(path, values):
    with open(path, "w") as handle:
        for value in values:
            handle.write("%08x\n" % (int(value) & 0xFFFFFFFF))


def lte_samples(rng):
    return rng.integers(-FULL - 1, FULL + 1, size=(memory.LTE_POINTS, 8, 2))


def nr_samples(rng, repetitions, full_scale):
    points = memory.NR_POINTS * repetitions
    if not full_scale:
        return rng.integers(-FULL - 1, FULL + 1, size=(points, 8, 2))
    samples = np.zeros((points, 8, 2), dtype=np.int64)
    shift = memory.repetition_shift(repetitions)
    repetition = np.arange(points) // memory.NR_POINTS

    # fill one full-scale or edge pattern a stream
    samples[:, 0, :] = FULL
    samples[:, 1, :] = -FULL - 1
    samples[:, 2, :] = rng.integers(-FULL - 1, FULL + 1, size=(points, 2))
    samples[:, 3, :] = np.where(repetition % 2 == 0, FULL, -FULL - 1)[:, None]
    samples[:, 4, :] = rng.choice([FULL, -FULL - 1], size=(points, 2))
    samples[:, 5, 0] = FULL
    samples[:, 5, 1] = -FULL - 1
    half = (1 << shift) >> 1
    ties = rng.integers(-(1 << (15 - shift)), 1 << (15 - shift), size=(points, 2)) * (1 << shift) + half
    samples[:, 6, :] = np.clip(ties, -FULL - 1, FULL)
    samples[:, 7, :] = rng.integers(-100, 101, size=(points, 2))
    return samples


def point_of(samples, index, stream):
    return memory.pack_point(samples[index, stream, 0], samples[index, stream, 1])


def tail_feed(feed, tech, points, gap):
    """Last two samples of an occasion that the interpolator is still finishing
    when the next capture starts. Their indexes are in range, and the capture
    must ignore them because they come before index 0."""
    for index in range(points - 2, points):
        for stream in range(8):
            feed.sample(tech, stream, index, 0xBAD0BAD0)
        feed.idle(gap)


def lte_feed(feed, rng, samples, lte_slot=None):
    """LTE occasion with random stream order and gaps of 0 to 3 cycles."""
    feed.start(lte=True)
    feed.idle(int(rng.integers(1, 5)))

    # send a stray NR sample, which no capture takes
    feed.sample(1, 3, 5, 0x12345678)

    # send the tail of an earlier grid, in range but before index 0
    tail_feed(feed, 0, memory.LTE_POINTS, 0)
    for index in range(memory.LTE_POINTS + 2):
        for stream in rng.permutation(8):
            point = point_of(samples, index, stream) if index < memory.LTE_POINTS else 0xDEADBEEF
            feed.sample(0, int(stream), index, point)
            feed.idle(int(rng.choice([0, 0, 1, 2, 3])))


def nr_feed(feed, rng, samples, repetitions):
    """NR occasion at the highest rate, eight samples in every 32 cycles."""
    feed.start(nr=True, repetitions=repetitions)
    feed.idle(3)
    tail_feed(feed, 1, memory.NR_POINTS * repetitions, NR_BURST_CYCLES - 8)
    for index in range(memory.NR_POINTS * repetitions + 1):
        for stream in rng.permutation(8):
            if index < memory.NR_POINTS * repetitions:
                feed.sample(1, int(stream), index, point_of(samples, index, stream))
            else:
                feed.sample(1, int(stream), index, 0xDEADBEEF)
        feed.idle(NR_BURST_CYCLES - 9)

        # send a stray LTE sample between some bursts
        if index % 64 == 5:
            feed.sample(0, 2, index & 0x3FF, 0xCAFEF00D)
        else:
            feed.idle()


def both_feed(feed, rng, lte, nr, repetitions):
    """Both occasions at once, NR on even cycles, LTE on odd cycles."""
    feed.start(lte=True, nr=True, repetitions=repetitions)
    nr_order = [(index, int(stream)) for index in range(memory.NR_POINTS * repetitions)
                for stream in rng.permutation(8)]
    lte_order = [(index, int(stream)) for index in range(memory.LTE_POINTS)
                 for stream in rng.permutation(8)]
    cycle = 0
    nr_next = 0
    lte_next = 0
    while nr_next < len(nr_order) or lte_next < len(lte_order):
        if cycle % 2 == 0:
            slot = cycle % NR_BURST_CYCLES
            if slot < 16 and nr_next < len(nr_order):
                index, stream = nr_order[nr_next]
                feed.sample(1, stream, index, point_of(nr, index, stream))
                nr_next += 1
            else:
                feed.idle()
        elif lte_next < len(lte_order) and rng.random() < 0.7:
            index, stream = lte_order[lte_next]
            feed.sample(0, stream, index, point_of(lte, index, stream))
            lte_next += 1
        else:
            feed.idle()
        cycle += 1


def expected_nr(samples, repetitions):
    total = memory.accumulate(samples, repetitions)
    return [memory.pack_point(total[t, s, 0], total[t, s, 1]) for s in range(8) for t in range(256)]


def expected_lte(samples):
    return [point_of(samples, t, s) for s in range(8) for t in range(1024)]


def build(test, folder, seed):
    rng = np.random.default_rng(seed)
    os.makedirs(folder, exist_ok=True)
    feeds = [Feed(), Feed(), Feed()]
    lte = lte_samples(rng)
    repetitions = 1
    nr = nr_samples(rng, repetitions, False)

    if test == "store":
        lte_feed(feeds[0], rng, lte)
    elif test.startswith("accumulator_r"):
        repetitions = int(test[len("accumulator_r"):])
        nr = nr_samples(rng, repetitions, True)
        nr_feed(feeds[0], rng, nr, repetitions)
    elif test == "lte_capture_during_nr_engine":
        repetitions = 2
        nr = nr_samples(rng, repetitions, False)
        nr_feed(feeds[0], rng, nr, repetitions)
        lte_feed(feeds[1], rng, lte)
    elif test == "nr_capture_during_lte_engine":
        repetitions = 4
        nr = nr_samples(rng, repetitions, False)
        lte_feed(feeds[0], rng, lte)
        nr_feed(feeds[1], rng, nr, repetitions)
    elif test == "both_captures":
        repetitions = 3
        nr = nr_samples(rng, repetitions, False)
        both_feed(feeds[0], rng, lte, nr, repetitions)
    elif test == "reset":
        nr_feed(feeds[0], rng, nr, repetitions)
        lte_feed(feeds[1], rng, lte)
        nr_feed(feeds[2], rng, nr, repetitions)
    else:
        raise SystemExit("unknown test " + test)

    for number, feed in enumerate(feeds):
        feed.write(os.path.join(folder, "feed_%d.hex" % number))
    write_points(os.path.join(folder, "lte_time.hex"), expected_lte(lte))
    write_points(os.path.join(folder, "nr_time.hex"), expected_nr(nr, repetitions))
    write_points(os.path.join(folder, "lte_spectrum.hex"), rng.integers(0, 1 << 32, size=8 * 1024))
    write_points(os.path.join(folder, "nr_spectrum.hex"), rng.integers(0, 1 << 32, size=8 * 256))


if __name__ == "__main__":
    build(sys.argv[1], sys.argv[2], int(sys.argv[3]) if len(sys.argv) > 3 else 1)
