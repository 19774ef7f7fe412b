#!/usr/bin/env python3
"""Stimulus and expected outputs of the transform engine testbench.

Each case is a timeline of input cycles. A stimulus line holds, in hex, reset,
valid, first, size, tag and data for one cycle. An expected line holds first,
size, tag, index and data of one output point, in output order. The model in
model/transform.py gives the expected data.
"""

import os
import sys

import numpy as np

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import transform  # noqa: E402

SIZE_CODE = {1024: 0, 256: 1}
INVERSE_BIT = 4

# Cycles from the first input point of a frame to its first output point
LATENCY = {1024: 1060, 256: 284}

# Least distance from the last point of a 1,024-point frame to the first point
# of a 256-point frame, in cycles
SWITCH_DISTANCE = 777

SEQUENCE_LENGTH = {1024: 839, 256: 139}


class Frame:
    def __init__(self, size, inverse, data, tag, start):
        self.size = size
        self.inverse = inverse
        self.data = data
        self.tag = tag
        self.start = start


def pack(real, imag):
    return ((int(imag) & 0xFFFF) << 16) | (int(real) & 0xFFFF)


def random_tag(rng, inverse):
    tag = int(rng.integers(0, 256))
    tag &= ~(1 << INVERSE_BIT)
    return tag | (int(inverse) << INVERSE_BIT)


def full_scale(rng, size):
    real = rng.integers(-32768, 32768, size)
    imag = rng.integers(-32768, 32768, size)
    return real + 1j * imag


def gaussian(rng, size, rms):
    real = np.clip(np.round(rng.normal(0.0, rms, size)), -32768, 32767)
    imag = np.clip(np.round(rng.normal(0.0, rms, size)), -32768, 32767)
    return real + 1j * imag


def zadoff_chu(root, length):
    n = np.arange(length)
    return np.exp(-1j * np.pi * root * n * (n + 1) / length)


def place(sequence, size):
    """Put a sequence on the bins around DC, as the carrier extraction leaves it."""
    spectrum = np.zeros(size, dtype=np.complex128)
    half = len(sequence) // 2
    bins = np.arange(-half, len(sequence) - half) % size
    spectrum[bins] = sequence
    return spectrum, bins


def full_scale_parts(time):
    """Scale a frame so that its largest part is 32,767, and round."""
    time = time * 32767 / max(np.abs(time.real).max(), np.abs(time.imag).max())
    return np.clip(np.round(time.real), -32768, 32767) + 1j * np.clip(np.round(time.imag), -32768, 32767)


def preamble(rng, size, on_grid=False):
    """A full-scale preamble of random root, cyclic shift, delay, phase and frequency offset.

    The offset is up to three subcarriers, on the subcarrier grid only when
    on_grid is set.
    """
    length = SEQUENCE_LENGTH[size]
    root = int(rng.integers(1, length))
    shift = int(rng.integers(0, length))
    spectrum, _bins = place(np.fft.fft(np.roll(zadoff_chu(root, length), -shift)), size)
    delay = rng.uniform(0, size)
    spectrum *= np.exp(-2j * np.pi * np.fft.fftfreq(size, 1.0 / size) * delay / size)
    offset = int(rng.integers(-3, 4)) if on_grid else rng.uniform(-3, 3)
    time = np.fft.ifft(spectrum) * np.exp(2j * np.pi * (offset * np.arange(size) / size + rng.uniform()))
    return full_scale_parts(time)


def allocation_noise(rng, size):
    """Gaussian noise on the allocated bins, scaled so that its largest part is full scale."""
    length = SEQUENCE_LENGTH[size]
    spectrum, _bins = place(rng.normal(size=length) + 1j * rng.normal(size=length), size)
    return full_scale_parts(np.fft.ifft(spectrum))


def correlation_input(rng, size, root, delay, signal_rms, noise_rms):
    """Spectrum of a delayed preamble plus noise, times the conjugate root spectrum."""
    length = SEQUENCE_LENGTH[size]
    root_spectrum, bins = place(zadoff_chu(root, length), size)
    time = np.fft.ifft(root_spectrum)
    time = np.roll(time, delay)
    time *= signal_rms / np.sqrt(np.mean(np.abs(time) ** 2) / 2)
    time += rng.normal(0.0, noise_rms, size) + 1j * rng.normal(0.0, noise_rms, size)
    time = np.clip(np.round(time.real), -32768, 32767) + 1j * np.clip(np.round(time.imag), -32768, 32767)
    spectrum = transform.transform(time, size, False)
    product = np.zeros(size, dtype=np.complex128)
    product[bins] = spectrum[bins] * np.conj(root_spectrum[bins])
    real = np.clip(np.round(product.real), -32768, 32767)
    imag = np.clip(np.round(product.imag), -32768, 32767)
    return real + 1j * imag


def tone(size, frequency, amplitude):
    n = np.arange(size)
    wave = amplitude * np.exp(2j * np.pi * frequency * n / size)
    real = np.clip(np.round(wave.real), -32768, 32767)
    imag = np.clip(np.round(wave.imag), -32768, 32767)
    return real + 1j * imag


class Timeline:
    """Input cycles and the frames that will come out."""

    def __init__(self, rng):
        self.rng = rng
        self.lines = []
        self.frames = []
        self.last_size = None
        self.long_end = None

    def idle(self, cycles):
        for _ in range(cycles):
            data = int(self.rng.integers(0, 1 << 32))
            first = int(self.rng.integers(0, 2))
            size = int(self.rng.integers(0, 2))
            tag = int(self.rng.integers(0, 256))
            self.lines.append((0, 0, first, size, tag, data))

    def reset(self, cycles):
        for _ in range(cycles):
            self.lines.append((1, 0, 0, 0, 0, 0))
        self.long_end = None
        self.last_size = None

    def cut(self, cycles):
        """Drop the last cycles, and the frames that started in them."""
        del self.lines[len(self.lines) - cycles:]
        self.frames = [frame for frame in self.frames if frame.start < len(self.lines)]

    def add(self, size, inverse, data, gap=0, too_close=False):
        self.idle(gap)
        if size == 256 and self.long_end is not None:
            close = len(self.lines) - self.long_end < SWITCH_DISTANCE
            if close != too_close:
                raise ValueError("a 256-point frame at %d cycles after a 1,024-point frame"
                                 % (len(self.lines) - self.long_end))
        frame = Frame(size, inverse, data, random_tag(self.rng, inverse), len(self.lines))
        real = np.real(data).astype(np.int64)
        imag = np.imag(data).astype(np.int64)
        for n in range(size):
            if n == 0:
                size_code = SIZE_CODE[size]
                tag = frame.tag
            else:
                size_code = int(self.rng.integers(0, 2))
                tag = int(self.rng.integers(0, 256))
            self.lines.append((0, 1, int(n == 0), size_code, tag, pack(real[n], imag[n])))
        self.frames.append(frame)
        self.last_size = size
        if size == 1024:
            self.long_end = len(self.lines) - 1

    def visible_points(self, frame):
        """Output points of a frame that come out before the next reset."""
        first_output = frame.start + LATENCY[frame.size]
        for cycle in range(frame.start, len(self.lines)):
            if self.lines[cycle][0]:
                return int(np.clip(cycle - first_output + 1, 0, frame.size))
        return frame.size

    def write(self, folder):
        os.makedirs(folder, exist_ok=True)
        with open(os.path.join(folder, "stimulus.txt"), "w") as handle:
            for reset, valid, first, size, tag, data in self.lines:
                handle.write("%x %x %x %x %02x %08x\n" % (reset, valid, first, size, tag, data))
        frames = 0
        with open(os.path.join(folder, "expected.txt"), "w") as handle:
            for frame in self.frames:
                points = self.visible_points(frame)
                frames += points > 0
                real, imag = transform.transform_positions(np.real(frame.data), np.imag(frame.data),
                                                           frame.size, frame.inverse)
                for position in range(points):
                    handle.write("%x %x %02x %03x %08x\n" % (
                        int(position == 0), SIZE_CODE[frame.size], frame.tag, position,
                        pack(real[position], imag[position])))
        return frames


def case_forward(rng, timeline):
    for size in (1024, 256, 1024, 256):
        gap = SWITCH_DISTANCE - 1 if timeline.last_size == 1024 and size == 256 else int(rng.integers(0, 40))
        timeline.add(size, False, full_scale(rng, size), gap)
        timeline.add(size, False, gaussian(rng, size, 3000), 0)


def case_inverse(rng, timeline):
    for size in (1024, 256, 1024, 256):
        gap = SWITCH_DISTANCE - 1 if timeline.last_size == 1024 and size == 256 else int(rng.integers(0, 40))
        timeline.add(size, True, full_scale(rng, size), gap)
        root = int(rng.integers(1, SEQUENCE_LENGTH[size]))
        delay = int(rng.integers(0, size))
        timeline.add(size, True, correlation_input(rng, size, root, delay, 6000, 2000), 0)


def case_back_to_back(rng, timeline):
    for _ in range(4):
        timeline.add(1024, bool(rng.integers(0, 2)), full_scale(rng, 1024), 0)
    timeline.idle(SWITCH_DISTANCE - 1)
    for _ in range(6):
        timeline.add(256, bool(rng.integers(0, 2)), full_scale(rng, 256), 0)
    timeline.add(1024, bool(rng.integers(0, 2)), full_scale(rng, 1024), 0)


def case_gaps(rng, timeline):
    for gap in (1, 2, 3, 5, 127, 128, 129, 255, 256, 511, 512, 513, 1100):
        size = 1024 if rng.integers(0, 2) else 256
        if timeline.last_size == 1024 and size == 256:
            gap = max(gap, SWITCH_DISTANCE - 1)
        timeline.add(size, bool(rng.integers(0, 2)), full_scale(rng, size), gap)


def case_switch(rng, timeline):
    for inverse_long, inverse_short in ((False, False), (True, True), (False, True), (True, False)):
        timeline.add(1024, inverse_long, full_scale(rng, 1024), 3)
        timeline.add(256, inverse_short, full_scale(rng, 256), SWITCH_DISTANCE - 1)
        timeline.add(256, inverse_long, full_scale(rng, 256), 0)
        timeline.add(1024, inverse_short, full_scale(rng, 1024), 0)


def case_switch_too_close(rng, timeline):
    timeline.add(1024, False, full_scale(rng, 1024), 0)
    timeline.add(256, False, full_scale(rng, 256), SWITCH_DISTANCE - 2, too_close=True)


def case_saturation(rng, timeline):
    corners = []
    for size in (1024, 256):
        corners.append((size, np.full(size, -32768 - 32768j)))
        corners.append((size, np.full(size, 32767 + 32767j)))
        corners.append((size, np.where(np.arange(size) % 2 == 0, 32767, -32768) * (1 + 1j)))
        corners.append((size, tone(size, 3, 32767)))
        corners.append((size, tone(size, size // 2 - 5, 32767)))
    gap = 0
    for size, data in corners:
        for inverse in (False, True):
            if timeline.last_size == 1024 and size == 256:
                gap = SWITCH_DISTANCE - 1
            timeline.add(size, inverse, data, gap)
            gap = 0


def case_headroom(rng, timeline):
    for size in (1024, 256):
        gap = SWITCH_DISTANCE - 1 if timeline.last_size == 1024 and size == 256 else 0
        for frame in range(6):
            data = preamble(rng, size) if frame < 4 else allocation_noise(rng, size)
            timeline.add(size, False, data, gap)
            gap = 0


def case_reset(rng, timeline):
    # Reset in the first points of a frame, before its predecessor comes out
    timeline.add(1024, False, full_scale(rng, 1024), 0)
    timeline.add(1024, True, full_scale(rng, 1024), 0)
    timeline.cut(1024 - 30)
    timeline.reset(1)

    # Reset while one frame comes out and the next goes in
    timeline.add(1024, False, full_scale(rng, 1024), 0)
    timeline.add(1024, True, full_scale(rng, 1024), 0)
    timeline.cut(300)
    timeline.reset(1)

    # Reset in the middle of a 256-point frame
    timeline.add(256, True, full_scale(rng, 256), 0)
    timeline.cut(100)
    timeline.reset(2)
    timeline.add(256, False, full_scale(rng, 256), 0)
    timeline.add(1024, True, full_scale(rng, 1024), 5)

    # Reset one cycle before the first output point of a frame
    timeline.add(256, False, full_scale(rng, 256), SWITCH_DISTANCE - 1)
    timeline.idle(LATENCY[256] - 256 - 1)
    timeline.reset(1)

    # Reset after 100 output points of a frame
    timeline.add(1024, True, full_scale(rng, 1024), 0)
    timeline.idle(LATENCY[1024] - 1024 + 99)
    timeline.reset(1)
    timeline.add(256, True, full_scale(rng, 256), 0)


CASES = [
    ("forward", case_forward, True),
    ("inverse", case_inverse, True),
    ("back_to_back", case_back_to_back, True),
    ("gaps", case_gaps, True),
    ("switch", case_switch, True),
    ("saturation", case_saturation, True),
    ("headroom", case_headroom, True),
    ("reset", case_reset, True),
    ("switch_too_close", case_switch_too_close, False),
]


def generate(name, folder, seed):
    builder = dict((case_name, function) for case_name, function, _ in CASES)[name]
    rng = np.random.default_rng(seed)
    timeline = Timeline(rng)
    timeline.reset(3)
    timeline.idle(int(rng.integers(1, 8)))
    builder(rng, timeline)
    return timeline.write(folder), len(timeline.lines)


if __name__ == "__main__":
    for case_name, _, _ in CASES:
        frames, cycles = generate(case_name, os.path.join(sys.argv[1], case_name), 1)
        print("%s: %d frames, %d cycles" % (case_name, frames, cycles))
