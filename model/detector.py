"""Profile, window scan and report model of prach_detector, bit for bit."""

import numpy as np

EXPONENT_BIAS = 15
FRACTION_BITS = 10

# The profile holds integer sums below 2^35, so a value converts to 36 bits
INTEGER_BITS = 36
SUM_BITS = 46

BEAT_HEADER = 0b01
BEAT_DETECTION = 0b10
BEAT_ABORT = 0b11
ABORT_BEAT = BEAT_ABORT << 62


def transform_points(size):
    """Accept 1024 or 256, or the package codes SIZE_1024 (0) and SIZE_256 (1)."""
    if size in (0, 1024):
        return 1024
    if size in (1, 256):
        return 256
    raise ValueError("size must be 1024 or 256")


def round_half_up(mantissa12):
    """Round 11 bits and a guard bit; return (fraction, exponent carry)."""
    rounded = (mantissa12 >> 1) + (mantissa12 & 1)
    return rounded & 0x3FF, rounded >> 11


def fp16_encode(value):
    """Non-negative integer to the 16-bit format, rounded to nearest, ties up."""
    value = int(value)
    if value < 0:
        raise ValueError("negative value")
    if value == 0:
        return 0
    msb = value.bit_length() - 1
    if msb >= 11:
        mantissa12 = value >> (msb - 11)
    else:
        mantissa12 = value << (11 - msb)
    fraction, carry = round_half_up(mantissa12)
    return ((EXPONENT_BIAS + msb + carry) << FRACTION_BITS) | fraction


def fp16_decode(code):
    """Exact value of a code, as a float."""
    exponent = (code >> FRACTION_BITS) & 0x3F
    if exponent == 0:
        return 0.0
    return float((1024 + (code & 0x3FF)) * 2.0 ** (exponent - EXPONENT_BIAS - FRACTION_BITS))


def significand(code):
    """11-bit significand with its hidden bit, 0 for a zero code."""
    exponent = (code >> FRACTION_BITS) & 0x3F
    return 0 if exponent == 0 else 1024 + (code & 0x3FF)


def fp16_add(a, b):
    """Sum of two codes, exactly as the profile adder forms it."""
    exponent_a = (a >> FRACTION_BITS) & 0x3F
    exponent_b = (b >> FRACTION_BITS) & 0x3F
    if exponent_b > exponent_a:
        a, b = b, a
        exponent_a, exponent_b = exponent_b, exponent_a
    difference = min(exponent_a - exponent_b, 12)
    shifted = (significand(b) << 1) >> difference
    total = significand(a) + (shifted >> 1)
    if total >> 11:
        mantissa12 = total
        exponent = exponent_a + 1
    else:
        mantissa12 = (total << 1) | (shifted & 1)
        exponent = exponent_a
    fraction, carry = round_half_up(mantissa12)
    return ((exponent + carry) << FRACTION_BITS) | fraction


def fp16_to_integer(code):
    """Integer part of a code, kept to 36 bits as the scan keeps it."""
    exponent = (code >> FRACTION_BITS) & 0x3F
    value = significand(code)
    if exponent >= 25:
        value <<= exponent - 25
    else:
        value >>= 25 - exponent
    return value & ((1 << INTEGER_BITS) - 1)


def power(data_i, data_q):
    """Power codes of inverse-transform outputs."""
    return [fp16_encode(int(i) * int(i) + int(q) * int(q)) for i, q in zip(data_i, data_q)]


def profile(inverse_outputs):
    """Power profile of one root, in natural delay order.

    inverse_outputs lists the eight streams' inverse-transform outputs, each a
    pair (I, Q) of integer arrays in natural delay order, in stream order. The
    first stream is written and the others are added.
    """
    result = None
    for data_i, data_q in inverse_outputs:
        codes = power(data_i, data_q)
        if result is None:
            result = codes
        else:
            result = [fp16_add(old, new) for old, new in zip(result, codes)]
    return np.array(result, dtype=np.int64)


def window_edge(v, window):
    """R(v) = floor(v W + 1/2), W being the spacing with 8 fraction bits."""
    return (v * window + 128) >> 8


def window_span(v, size, window):
    """First position and length of window v."""
    points = transform_points(size)
    if v == 0:
        return 0, window_edge(1, window)
    start = points - window_edge(v, window)
    return start, window_edge(v, window) - window_edge(v - 1, window)


def noise_floor(total, peak_value, count):
    """(total - peak) truncated to 16 significant bits, divided by count - 1, rounded half up."""
    difference = total - peak_value
    if difference == 0:
        return 0
    length = difference.bit_length()
    if length > 16:
        numerator = difference >> (length - 16)
    else:
        numerator = difference << (16 - length)
    divisor = count - 1
    divisor_length = divisor.bit_length()
    normalized = divisor << (10 - divisor_length)
    quotient = (numerator << 6) // normalized
    if quotient >> 12:
        mantissa12 = quotient >> 1
        lead = length - divisor_length
    else:
        mantissa12 = quotient
        lead = length - divisor_length - 1
    fraction, carry = round_half_up(mantissa12)
    return ((EXPONENT_BIAS + lead + carry) << FRACTION_BITS) | fraction


def detected(peak, noise, threshold):
    """threshold is 0, or peak > 0 and peak >= threshold x noise, exactly, on the values of the codes."""
    if significand(threshold) == 0:
        return True
    if significand(peak) == 0:
        return False
    product = significand(threshold) * significand(noise)
    if product == 0:
        return True
    shift = ((peak >> 10) & 0x3F) - ((threshold >> 10) & 0x3F) - ((noise >> 10) & 0x3F) + 25
    if shift >= 12:
        return True
    if shift <= 8:
        return False
    return (significand(peak) << shift) >= product


def windows(profile_codes, size, window, shifts):
    """Every window's (window, delay, peak, noise, total, count)."""
    result = []
    for v in range(shifts):
        start, length = window_span(v, size, window)
        codes = [int(c) for c in profile_codes[start:start + length]]
        peak = max(codes)
        position = codes.index(peak)
        total = sum(fp16_to_integer(c) for c in codes)
        noise = noise_floor(total, fp16_to_integer(peak), length)
        result.append((v, position, peak, noise, total, length))
    return result


def scan(profile_codes, size, window, shifts, threshold):
    """Detections (window, delay, peak, noise) sorted by window.

    window is the spacing W with 8 fraction bits, shifts the window count S.
    The setting must keep 512 <= window and R(1) + R(S-1) <= the transform size.
    """
    points = transform_points(size)
    if window < 512 or window_edge(1, window) + window_edge(shifts - 1, window) > points:
        raise ValueError("window setting out of range")
    result = []
    for v, delay, peak, noise, _total, _count in windows(profile_codes, size, window, shifts):
        if detected(peak, noise, threshold):
            result.append((v, delay, peak, noise))
    return result


def header_beat(header):
    """Header beat from a dict of the report header fields."""
    fields = (
        (61, 1, "tech"), (60, 1, "last_root"), (56, 4, "overruns"), (46, 10, "frame"),
        (42, 4, "subframe"), (39, 3, "occasion"), (35, 4, "root_index"), (25, 10, "root"),
    )
    beat = BEAT_HEADER << 62
    for low, width, name in fields:
        beat |= (int(header.get(name, 0)) & ((1 << width) - 1)) << low
    return beat


def detection_beat(root_index, shifts, detection):
    v, delay, peak, noise = detection
    preamble = (root_index * shifts + v) % 64
    return (BEAT_DETECTION << 62) | (preamble << 56) | (v << 50) | (delay << 40) | (peak << 24) | (noise << 8)


def packet(header_fields, detections, shifts):
    """Report beats (tdata, tlast) of one root, detections sorted by window."""
    beats = [header_beat(header_fields)]
    for detection in sorted(detections):
        beats.append(detection_beat(int(header_fields.get("root_index", 0)), shifts, detection))
    return [(beat, index == len(beats) - 1) for index, beat in enumerate(beats)]
