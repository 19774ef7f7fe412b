#!/usr/bin/env python3
"""Checks of model/zc.py and model/detector.py against direct transforms and exact arithmetic."""

import os
import sys
from fractions import Fraction

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "model"))
import detector  # noqa: E402
import zc  # noqa: E402

LTE_ROOTS = [1, 2, 3, 129, 420, 837, 838]
NR_ROOTS = [1, 2, 5, 70, 129, 137, 138]


def check_root_spectrum():
    """R1: the recurrence phase against a direct DFT of the root sequence."""
    for size, roots in ((1024, LTE_ROOTS), (256, NR_ROOTS)):
        n = zc.sequence_length(size)
        for u in roots:
            index = np.arange(n)
            sequence = np.exp(-1j * np.pi * u * index * (index + 1) / n)
            spectrum = np.fft.fft(sequence)
            phases = zc.root_phase(u, size)
            if phases != zc.direct_phase(u, size):
                return "root %d: recurrence differs from the closed form" % u
            for k, phi in enumerate(phases):
                m = zc.subcarrier(k, size)
                if (phi is None) != (m is None):
                    return "root %d: allocation differs at bin %d" % (u, k)
                if phi is None:
                    continue
                predicted = spectrum[0] * np.exp(2j * np.pi * phi / n)
                if abs(spectrum[m] - predicted) > 1e-6 * np.sqrt(n):
                    return "root %d: bin %d is %s, predicted %s" % (u, k, spectrum[m], predicted)
            if (zc.inverse_root(u, n) * u) % n != 1:
                return "root %d: wrong inverse" % u
    return None


def check_angle():
    """The binary angle is round(1024 phi / N) for every phi."""
    for n in (839, 139):
        for phi in range(n):
            exact = Fraction(1024 * phi, n)
            if zc.angle(phi, n) != int(exact + Fraction(1, 2)) % 1024:
                return "N %d phi %d: angle %d" % (n, phi, zc.angle(phi, n))
    for a in range(1024):
        cosine, sine = zc.cosine_sine(a)
        if abs(cosine - 32768 * np.cos(2 * np.pi * a / 1024)) > 0.5 + 1e-9:
            return "angle %d: cosine %d" % (a, cosine)
        if abs(sine - 32768 * np.sin(2 * np.pi * a / 1024)) > 0.5 + 1e-9:
            return "angle %d: sine %d" % (a, sine)
    return None


def check_peak_position():
    """A preamble of shift v and delay tau peaks at (tau - C_v N_fft / N) mod N_fft, in window v."""
    rng = np.random.default_rng(5)
    cases = [(1024, 2, 13, 5, 3), (1024, 129, 13, 0, 7), (1024, 838, 26, 17, 11), (1024, 420, 13, 63, 2),
             (256, 2, 13, 3, 4), (256, 129, 6, 20, 1), (256, 70, 2, 63, 0)]
    for size, u, cyclic, v, tau in cases:
        n = zc.sequence_length(size)
        shift = (v * cyclic) % n
        index = np.arange(n)
        sequence = np.exp(-1j * np.pi * u * ((index + shift) % n) * ((index + shift) % n + 1) / n)
        spectrum = np.fft.fft(sequence)
        bins = np.zeros(size, dtype=complex)
        for k in range(size):
            m = zc.subcarrier(k, size)
            if m is not None:
                bins[k] = spectrum[m] * np.exp(-2j * np.pi * k * tau / size)
        scale = 20000 / np.max(np.abs(bins))
        noise = rng.normal(0, 50, (2, size))
        stored = (np.round(bins.real * scale + noise[0]).astype(np.int64),
                  np.round(bins.imag * scale + noise[1]).astype(np.int64))
        out_i, out_q = zc.correlate(stored, u, size)
        delay = np.fft.ifft(out_i + 1j * out_q)
        position = int(np.argmax(np.abs(delay)))
        expected = (tau - shift * size / n) % size
        if min(abs(position - expected), size - abs(position - expected)) > 0.5:
            return "root %d shift %d: peak at %d, expected %.2f" % (u, v, position, expected)
        window = round(cyclic * size / n * 256)
        shifts = min(64, n // cyclic)
        magnitude = np.abs(delay) ** 2
        power = [int(x) for x in np.round(magnitude / magnitude.max() * (1 << 30))]
        codes = np.array([detector.fp16_encode(p) for p in power])
        found = detector.windows(codes, size, window, shifts)
        best = max(found, key=lambda w: w[2])
        if best[0] != v % shifts or abs(best[1] - tau) > 1:
            return "root %d shift %d: window %d delay %d" % (u, v, best[0], best[1])
    return None


def round_significant(value):
    """Exact non-negative Fraction rounded half up to 11 significant bits."""
    if value == 0:
        return Fraction(0)
    exponent = 0
    while value >= 2048:
        value /= 2
        exponent += 1
    while value < 1024:
        value *= 2
        exponent -= 1
    return Fraction(int(value + Fraction(1, 2))) * Fraction(2) ** exponent


def exact(code):
    e = (code >> 10) & 0x3F
    return Fraction(0) if e == 0 else Fraction(1024 + (code & 0x3FF), 1024) * Fraction(2) ** (e - 15)


def check_fp16():
    """Encode, add, integer part, noise floor and comparison against exact arithmetic."""
    rng = np.random.default_rng(11)
    values = [0, 1, 2, 1023, 1024, 2047, 2048, 2049, 4095, 4097, (1 << 31), (1 << 31) - 1, 3 << 29]
    values += [int(x) for x in rng.integers(0, 1 << 31, 3000)]
    values += [int(x) >> int(s) for x, s in zip(rng.integers(0, 1 << 31, 3000), rng.integers(0, 31, 3000))]
    for value in values:
        if exact(detector.fp16_encode(value)) != round_significant(Fraction(value)):
            return "encode %d" % value
    codes = [detector.fp16_encode(v) for v in values]
    for _ in range(20000):
        a = codes[int(rng.integers(len(codes)))]
        b = codes[int(rng.integers(len(codes)))]
        if exact(detector.fp16_add(a, b)) != round_significant(exact(a) + exact(b)):
            return "add %04x %04x" % (a, b)
        if detector.fp16_to_integer(a) != int(exact(a)):
            return "integer %04x" % a
    for _ in range(20000):
        count = int(rng.integers(2, 1025))
        total = int(rng.integers(0, 1 << int(rng.integers(1, 46))))
        peak = int(rng.integers(0, total + 1))
        difference = total - peak
        truncated = difference
        if difference.bit_length() > 16:
            truncated = (difference >> (difference.bit_length() - 16)) << (difference.bit_length() - 16)
        if exact(detector.noise_floor(total, peak, count)) != round_significant(Fraction(truncated, count - 1)):
            return "noise %d %d %d" % (total, peak, count)
    special = [0, 1, 0x3C00, 0x3FFF, 0x4000, 0x7FFF, 0xFFFF]
    triples = [(0, 0, 0x4900), (0, 0, 0), (0x4000, 0, 0x4900), (0, 0x4000, 0), (0, 0x4000, 0x4900)]
    for _ in range(20000):
        peak, noise, threshold = (int(x) for x in rng.integers(0, 1 << 16, 3))
        if rng.integers(4) == 0:
            noise = (peak - (int(rng.integers(0, 12)) << 10)) & 0xFFFF
        if rng.integers(8) == 0:
            threshold = special[int(rng.integers(len(special)))]
        triples.append((peak, noise, threshold))
    for peak, noise, threshold in triples:
        wanted = exact(threshold) == 0 or (exact(peak) > 0 and exact(peak) >= exact(threshold) * exact(noise))
        if detector.detected(peak, noise, threshold) != wanted:
            return "compare %04x %04x %04x" % (peak, noise, threshold)
    return None


def check_profile():
    """The first stream is written, the others added; at most 2^34 for eight full-scale streams."""
    full = (np.full(4, -32768), np.full(4, -32768))
    profile = detector.profile([full] * 8)
    if any(exact(int(c)) != 2 ** 34 for c in profile):
        return "full-scale profile %s" % profile
    return None


CHECKS = [
    ("root spectra against direct DFTs (R1)", check_root_spectrum),
    ("binary angle and octant table", check_angle),
    ("peak position and window rule", check_peak_position),
    ("16-bit format against exact arithmetic", check_fp16),
    ("profile of full-scale streams", check_profile),
]


def run():
    passed = 0
    failed = 0
    for name, check in CHECKS:
        error = check()
        if error is None:
            print("PASS model: %s" % name)
            passed += 1
        else:
            print("FAIL model: %s: %s" % (name, error))
            failed += 1
    return passed, failed


if __name__ == "__main__":
    passed, failed = run()
    print("%d passed, %d failed" % (passed, failed))
    sys.exit(1 if failed else 0)
