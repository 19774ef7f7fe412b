# Front-end reference model

import numpy as np

try:
    from . import filters_coefficients as tables
except ImportError:
    import filters_coefficients as tables

LTE = 0
NR = 1
STREAMS = 8
BEAT_CYCLES = 36

# Oscillator and mixer
PHASE_BITS = 32
TABLE_INDEX_BITS = 10
MIXER_SHIFT = 15

# Decimator arithmetic
PRODUCT_SHIFT = 13
ACCUMULATOR_FRACTION_BITS = 4
STAGE1_DECIMATION = 8
STAGE2_DECIMATION = 3

# Interpolator arithmetic
RATIO_FRACTION_BITS = 30
MU_BITS = 16
HORNER_FRACTION_BITS = 3

# Beats per input sample of the interpolator
BEATS_PER_SAMPLE = {LTE: 24, NR: 8}

# Beat (since arm) in which stream 7 of interpolator input i is written
EMISSION_OFFSET = {LTE: 16, NR: 1}

# Cycles from taking the beat at the sample port, in the beat that writes
# stream 7 of the last input needed, to fe_valid of stream 7 of the output.
# Measured on the RTL with beats 36 cycles apart and an idle interpolator.
PIPELINE_CYCLES = {LTE: 106, NR: 103}

# Longest wait of one interpolation behind the other technology's
INTERPOLATION_CYCLES = 54


def technology(tech):
    if isinstance(tech, str):
        return {"lte": LTE, "nr": NR}[tech.lower()]
    return int(tech)


def config_value(config, name):
    if isinstance(config, dict):
        return int(config[name])
    return int(getattr(config, name))


def saturate(values, bits=16):
    top = (1 << (bits - 1)) - 1
    return np.clip(values, -top - 1, top)


def stage1_taps(lanes):
    return np.array(tables.STAGE1[lanes], dtype=np.int64)


def stage2_taps(lanes):
    return np.array(tables.STAGE2[lanes], dtype=np.int64)


def accumulator_start(taps):
    """Rounding half plus the mean loss of the truncated products."""
    return (1 << (ACCUMULATOR_FRACTION_BITS - 1)) + taps // 2


def sine_cosine(phase):
    """Table values for 32-bit phases: sin and cos of 2 pi (q + 0.5) / 1024."""
    table = np.array(tables.SINE_TABLE, dtype=np.int64)
    quarter = 1 << (TABLE_INDEX_BITS - 2)

    def lookup(index):
        quadrant = index >> (TABLE_INDEX_BITS - 2)
        offset = index & (quarter - 1)
        mirrored = np.where(quadrant & 1, quarter - 1 - offset, offset)
        value = table[mirrored]
        return np.where(quadrant & 2, -value, value)

    index = (phase >> (PHASE_BITS - TABLE_INDEX_BITS)) & ((1 << TABLE_INDEX_BITS) - 1)
    sine = lookup(index)
    cosine = lookup((index + quarter) & ((1 << TABLE_INDEX_BITS) - 1))
    return sine, cosine


def mix(beats, nco_step):
    """Multiply every stream by exp(-j 2 pi phase / 2^32), phase 0 at beat 0."""
    count = beats.shape[0]
    phase = (np.arange(count, dtype=np.int64) * (nco_step & 0xFFFFFFFF)) & 0xFFFFFFFF
    sine, cosine = sine_cosine(phase)
    sine = sine[:, None]
    cosine = cosine[:, None]
    real = beats[:, :, 0].astype(np.int64)
    imag = beats[:, :, 1].astype(np.int64)
    half = 1 << (MIXER_SHIFT - 1)
    out = np.empty(beats.shape, dtype=np.int64)
    out[:, :, 0] = (real * cosine + imag * sine + half) >> MIXER_SHIFT
    out[:, :, 1] = (imag * cosine - real * sine + half) >> MIXER_SHIFT
    return out


def decimate(samples, taps, factor, outputs):
    """y[j] = sum over k of h[k] x[factor j - k], history zero before sample 0."""
    length = samples.shape[0]
    total = np.full((outputs,) + samples.shape[1:], accumulator_start(len(taps)), dtype=np.int64)
    index = factor * np.arange(outputs)
    for k, tap in enumerate(taps):
        source = index - k
        valid = (source >= 0) & (source < length)
        picked = np.zeros((outputs,) + samples.shape[1:], dtype=np.int64)
        picked[valid] = samples[source[valid]]
        total += (picked * int(tap)) >> PRODUCT_SHIFT
    return saturate(total >> ACCUMULATOR_FRACTION_BITS)


def filtered(beats, tech, nco_step, lanes, outputs):
    """Interpolator input samples 0 to outputs - 1, shape (outputs, 8, 2)."""
    mixed = mix(beats, nco_step)
    if tech == NR:
        return decimate(mixed, stage1_taps(lanes), STAGE1_DECIMATION, outputs)
    first = decimate(mixed, stage1_taps(lanes), STAGE1_DECIMATION, STAGE2_DECIMATION * outputs)
    return decimate(2 * first, stage2_taps(lanes), STAGE2_DECIMATION, outputs)


def start_phase(tech, align_beat):
    """Grid start as (input sample, 30-bit fraction) for an align at align_beat."""
    beats = BEATS_PER_SAMPLE[tech]
    remainder = align_beat % beats
    if tech == LTE:
        fraction = tables.LTE_START_PHASE[remainder]
    else:
        fraction = remainder << (RATIO_FRACTION_BITS - 3)
    return align_beat // beats, fraction


def positions(tech, align_beat, ratio, count):
    sample, fraction = start_phase(tech, align_beat)
    start = (sample << RATIO_FRACTION_BITS) + fraction
    return start + np.arange(count, dtype=np.int64) * int(ratio)


def interpolate(window, mu):
    """Catmull-Rom cubic at mu / 2^16 between window[1] and window[2]."""
    a, b, c, d = window
    c3 = 3 * (b - c) + (d - a)
    c2 = 2 * a - 5 * b + 4 * c - d
    c1 = c - a
    c0 = 2 * b
    scale = HORNER_FRACTION_BITS
    s = c3 << scale
    s = ((s * mu) >> MU_BITS) + (c2 << scale)
    s = ((s * mu) >> MU_BITS) + (c1 << scale)
    s = ((s * mu) >> MU_BITS) + (c0 << scale)
    return saturate((s + (1 << scale)) >> (scale + 1))


def frontend(beats, tech, config, align_beats, count, decim_multipliers=6):
    """fe_data of each occasion as (occasions, count, 8, 2), I in [..., 0]."""
    tech = technology(tech)
    beats = np.asarray(beats, dtype=np.int64)
    nco_step = config_value(config, "nco_step")
    ratio = config_value(config, "ratio")
    grids = [positions(tech, int(b), ratio, count) for b in align_beats]
    needed = max(int(g[-1] >> RATIO_FRACTION_BITS) for g in grids) + 3
    if beats.shape[0] <= BEATS_PER_SAMPLE[tech] * (needed - 1):
        raise ValueError("need beats up to %d" % (BEATS_PER_SAMPLE[tech] * (needed - 1)))
    samples = filtered(beats, tech, nco_step, decim_multipliers, needed)
    padded = np.concatenate([np.zeros((1,) + samples.shape[1:], dtype=np.int64), samples])
    result = np.empty((len(grids), count, STREAMS, 2), dtype=np.int64)
    for occasion, grid in enumerate(grids):
        sample = grid >> RATIO_FRACTION_BITS
        mu = ((grid >> (RATIO_FRACTION_BITS - MU_BITS)) & ((1 << MU_BITS) - 1))[:, None, None]
        window = [padded[sample + k] for k in range(4)]
        result[occasion] = interpolate(window, mu)
    return result


def group_delay(tech, decim_multipliers=6):
    """Delay g of the filters, in interpolator input samples (the output rate at ratio 1)."""
    tech = technology(tech)
    first = (len(tables.STAGE1[decim_multipliers]) - 1) / 2 / BEATS_PER_SAMPLE[tech]
    if tech == NR:
        return first
    return first + (len(tables.STAGE2[decim_multipliers]) - 1) / 2 / STAGE2_DECIMATION


def lookahead_cycles(tech, align_beat, ratio, count):
    """Cycles from the last sample beat of an occasion to fe_valid of its last sample.

    Beats are taken 36 cycles apart. The interpolator may add up to
    INTERPOLATION_CYCLES when it is busy with the other technology.
    """
    tech = technology(tech)
    last_position = int(positions(tech, align_beat, ratio, count)[-1])
    needed = (last_position >> RATIO_FRACTION_BITS) + 2
    beats = BEATS_PER_SAMPLE[tech]
    write_beat = beats * needed + EMISSION_OFFSET[tech]
    last_beat = align_beat + beats * count - 1
    return BEAT_CYCLES * (write_beat - last_beat) + PIPELINE_CYCLES[tech]
