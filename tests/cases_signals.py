"""Antenna streams for the testbench cases."""

import numpy as np

SAMPLE_RATE = 30.72e6
STREAMS = 8
SUBFRAME_BEATS = 30720

LTE_LENGTH = 839
LTE_SPACING = 1250.0
LTE_PERIOD = 24576
LTE_CP = 3168

NR_LENGTH = 139
NR_SPACING = 15000.0
NR_PERIOD = 2048

# Cyclic prefix of the NR short formats at 15 kHz, in beats
NR_CP = {"A1": 288, "A2": 576, "A3": 864, "B4": 936, "C0": 1240, "C2": 2048}

TABLE_PEAK = 32000


def zadoff_chu(u, n):
    """x_u(m) = exp(-j pi u m (m+1) / n)."""
    m = np.arange(n)
    return np.exp(-1j * np.pi * u * m * (m + 1) / n)


def preamble_table(u, shift, n, period, centre_hz, spacing_hz):
    """One period of a preamble at the beat rate, its middle subcarrier at centre_hz.

    The sequence x_u(m + shift) goes through an n-point DFT onto n subcarriers
    spaced spacing_hz apart; subcarrier (n-1)/2 lands on centre_hz. Table
    index 0 is the first sample after the cyclic prefix.
    """
    sequence = np.roll(zadoff_chu(u, n), -shift)
    spectrum = np.fft.fft(sequence)
    centre_bin = int(round(centre_hz / spacing_hz))
    if abs(centre_bin * spacing_hz - centre_hz) > 1e-6:
        raise ValueError("allocation centre is off the subcarrier grid")
    grid = np.zeros(period, dtype=complex)
    for m in range(n):
        grid[(m - (n - 1) // 2 + centre_bin) % period] += spectrum[m]
    wave = np.fft.ifft(grid) * period
    return quantize(wave)


def tone_table(frequency_hz, period):
    """One period of a complex tone at frequency_hz."""
    cycles = frequency_hz * period / SAMPLE_RATE
    if abs(cycles - round(cycles)) > 1e-9:
        raise ValueError("tone does not repeat in the table period")
    b = np.arange(period)
    return quantize(np.exp(2j * np.pi * round(cycles) * b / period))


def quantize(wave):
    scale = TABLE_PEAK / max(np.max(np.abs(wave.real)), np.max(np.abs(wave.imag)))
    values = np.round(wave * scale)
    return np.stack([values.real, values.imag], axis=1).astype(np.int64)


def gains(amplitude, seed, spread_db=3.0):
    """Per-stream Q15 gains of one amplitude, with stream phases and levels drawn from seed."""
    generator = np.random.default_rng(seed)
    phases = generator.uniform(0, 2 * np.pi, STREAMS)
    levels = 10 ** (generator.uniform(-spread_db, 0, STREAMS) / 20)
    values = amplitude * levels * np.exp(1j * phases) * 32768
    result = np.stack([np.round(values.real), np.round(values.imag)], axis=1).astype(np.int64)
    return np.clip(result, -32768, 32767)


def xorshift(x):
    x ^= (x << 13) & 0xFFFFFFFF
    x ^= x >> 17
    x ^= (x << 5) & 0xFFFFFFFF
    return x


class Stream:
    """Bursts, tables and noise of one run's sample stream.

    render() forms the beats with the integer arithmetic of the testbench,
    so it gives exactly the beats that reach the sample port.
    """

    def __init__(self, noise_shift, seed):
        self.noise_shift = noise_shift
        generator = np.random.default_rng(seed)
        self.seeds = [int(s) | 1 for s in generator.integers(1, 2 ** 32 - 1, STREAMS)]
        self.tables = []
        self.table_names = {}
        self.table_size = 0
        self.bursts = []

    def table(self, name, values):
        """Add a table once and return its base address."""
        if name not in self.table_names:
            self.table_names[name] = (self.table_size, len(values))
            self.tables.append(values)
            self.table_size += len(values)
        return self.table_names[name]

    def burst(self, name, values, start, length, offset, gain):
        base, period = self.table(name, values)
        self.bursts.append({
            "start": int(start), "length": int(length), "base": base, "period": period,
            "offset": int(offset) % period, "gain": gain, "name": name,
        })

    def render(self, beats):
        """Beats 0 to beats-1 as an array [beat, stream, (I, Q)] of integers."""
        table = np.concatenate(self.tables) if self.tables else np.zeros((1, 2), dtype=np.int64)
        acc = np.zeros((beats, STREAMS, 2), dtype=np.int64)
        for b in self.bursts:
            first = b["start"]
            if first < 0:
                raise ValueError("burst %s starts before beat 0" % b["name"])
            last = min(b["start"] + b["length"], beats)
            if last <= first:
                continue
            n = np.arange(first, last)
            values = table[b["base"] + (n - first + b["offset"]) % b["period"]]
            t_i = values[:, 0][:, None]
            t_q = values[:, 1][:, None]
            g_i = b["gain"][:, 0][None, :]
            g_q = b["gain"][:, 1][None, :]
            acc[first:last, :, 0] += g_i * t_i - g_q * t_q
            acc[first:last, :, 1] += g_i * t_q + g_q * t_i
        out = (acc + 16384) >> 15
        if self.noise_shift:
            out += self.noise(beats) >> self.noise_shift
        return np.clip(out, -32768, 32767)

    def noise(self, beats):
        states = np.zeros((beats, STREAMS), dtype=np.uint64)
        for s, seed in enumerate(self.seeds):
            x = seed
            column = np.zeros(beats, dtype=np.uint64)
            for n in range(beats):
                x = xorshift(x)
                column[n] = x
            states[:, s] = column
        low = (states & 0xFFFF).astype(np.int64)
        high = (states >> 16).astype(np.int64)
        low = np.where(low >= 32768, low - 65536, low)
        high = np.where(high >= 32768, high - 65536, high)
        return np.stack([low, high], axis=2)


def checksum(samples):
    """Sum over beats n and streams s of word(n, s) x (8 n + s + 1), modulo 2^32."""
    words = ((samples[:, :, 1] & 0xFFFF) << 16) | (samples[:, :, 0] & 0xFFFF)
    beats = samples.shape[0]
    weights = (8 * np.arange(beats)[:, None] + np.arange(STREAMS)[None, :] + 1).astype(np.int64)
    products = (words.astype(np.int64) * weights) & 0xFFFFFFFF
    return int(products.sum() & 0xFFFFFFFF)


def nco_step(frequency_hz):
    """Oscillator step that moves frequency_hz to DC.

    The mixer multiplies by exp(-j 2 pi phase / 2^32), so the step is the
    frequency itself in turns a beat.
    """
    step = frequency_hz * 2 ** 32 / SAMPLE_RATE
    if abs(step - round(step)) > 1e-6:
        raise ValueError("frequency needs a fractional oscillator step")
    return int(round(step)) % 2 ** 32
