#!/usr/bin/env python3
"""Bit-accurate model of the transform engine (prach_transform).

The engine is a radix-2^2 single-path delay feedback FFT of 1,024 or 256
points. The model computes the same butterflies, rotations, twiddle products,
roundings and saturations as the RTL, stage by stage on whole frames, so that
its results equal the RTL output bit for bit.

Points are complex integers with 16-bit signed real (I) and imaginary (Q)
parts. transform() takes a complex numpy array whose parts are integers and
returns a complex128 array whose parts are integers. transform_parts() does
the same on separate int64 arrays of I and Q.

Run as a script with --table FILE to write the twiddle table module of the
RTL from TABLE_COSINE and TABLE_SINE.
"""

import argparse
import sys

import numpy as np

POINT_MAX = 32767
POINT_MIN = -32768

# A forward frame halves in the first six stages that it passes, stages 1 to
# 6 at 1,024 points and 3 to 8 at 256 points, for a gain of 1/64. An inverse
# frame halves in every stage.
FORWARD_HALVINGS = 6
FORWARD_GAIN = 2.0 ** -FORWARD_HALVINGS

# Twiddle table: one octant at 1,024-point resolution, rounded half up
TWIDDLE_AMPLITUDE = 32767
TABLE_POINTS = 1024
TABLE_ENTRIES = TABLE_POINTS // 8 + 1
TABLE_BITS = 15
PRODUCT_SHIFT = 15

_angles = 2.0 * np.pi * np.arange(TABLE_ENTRIES) / TABLE_POINTS
TABLE_COSINE = np.floor(TWIDDLE_AMPLITUDE * np.cos(_angles) + 0.5).astype(np.int64)
TABLE_SINE = np.floor(TWIDDLE_AMPLITUDE * np.sin(_angles) + 0.5).astype(np.int64)


def check_size(size):
    if size not in (1024, 256):
        raise ValueError("size must be 1024 or 256, not %r" % (size,))


def bit_reverse(values, bits):
    values = np.asarray(values, dtype=np.int64)
    result = np.zeros_like(values)
    for bit in range(bits):
        result |= ((values >> bit) & 1) << (bits - 1 - bit)
    return result


def output_order(size):
    """Bin (or delay) carried by each output position p, the bit reverse of p."""
    check_size(size)
    bits = size.bit_length() - 1
    return bit_reverse(np.arange(size), bits)


def pair_sizes(size):
    """Block size M of each radix-2^2 stage pair, first pair first."""
    check_size(size)
    sizes = []
    block = size
    while block >= 4:
        sizes.append(block)
        block //= 4
    return sizes


def saturate(values):
    return np.clip(values, POINT_MIN, POINT_MAX)


def scale(values, shift):
    """Halve with round half up when shift is set."""
    if shift:
        values = (values + 1) >> 1
    return values


def limit(real, imag, label, ranges):
    """Saturate a stage's parts to 16 bits, noting their range before it in ranges."""
    if ranges is not None:
        low = int(min(real.min(), imag.min()))
        high = int(max(real.max(), imag.max()))
        ranges.append((label, low, high))
    return saturate(real), saturate(imag)


def twiddle(exponent, block):
    """Twiddle W_block^exponent = cos - j sin as integer (real, imaginary) arrays.

    The angle is folded into the first octant and looked up in the table, as the
    RTL does, for exponents below 3/4 of the block.
    """
    exponent = np.asarray(exponent, dtype=np.int64)
    octant_size = block // 8
    octant = exponent // octant_size
    rest = exponent % octant_size
    offset = np.where(octant & 1, octant_size - rest, rest)
    address = offset * (TABLE_POINTS // block)
    cosine = TABLE_COSINE[address]
    sine = TABLE_SINE[address]
    swap = ((octant ^ (octant >> 1)) & 1) == 1
    negate_real = (octant & 6) != 0
    negate_imag = (octant & 4) == 0
    real = np.where(swap, sine, cosine)
    imag = np.where(swap, cosine, sine)
    real = np.where(negate_real, -real, real)
    imag = np.where(negate_imag, -imag, imag)
    return real, imag


def twiddle_exponents(block):
    """Exponent of the twiddle at each position of a block after a stage pair."""
    quarter = block // 4
    position = np.arange(block)
    factor = np.array([0, 2, 1, 3])[position // quarter]
    return (position % quarter) * factor


def first_stage(size):
    """Engine stage number of the first stage that a frame passes."""
    check_size(size)
    return 1 if size == 1024 else 3


def halves(stage, size, inverse):
    """Whether engine stage 1 to 10 halves in a frame of this size and direction."""
    return bool(inverse) or stage - first_stage(size) < FORWARD_HALVINGS


def butterfly_first(real, imag, span, shift):
    """First stage of a pair: sum and difference of points span apart."""
    real = real.reshape(-1, 2, span)
    imag = imag.reshape(-1, 2, span)
    out_real = np.empty_like(real)
    out_imag = np.empty_like(imag)
    out_real[:, 0] = scale(real[:, 0] + real[:, 1], shift)
    out_imag[:, 0] = scale(imag[:, 0] + imag[:, 1], shift)
    out_real[:, 1] = scale(real[:, 0] - real[:, 1], shift)
    out_imag[:, 1] = scale(imag[:, 0] - imag[:, 1], shift)
    return out_real.reshape(-1), out_imag.reshape(-1)


def butterfly_second(real, imag, span, shift):
    """Second stage of a pair, with the later point turned by -j in the second half."""
    real = real.reshape(-1, 2, 2, span).copy()
    imag = imag.reshape(-1, 2, 2, span).copy()
    turned_real = imag[:, 1, 1].copy()
    turned_imag = -real[:, 1, 1]
    real[:, 1, 1] = turned_real
    imag[:, 1, 1] = turned_imag
    out_real = np.empty_like(real)
    out_imag = np.empty_like(imag)
    out_real[:, :, 0] = scale(real[:, :, 0] + real[:, :, 1], shift)
    out_imag[:, :, 0] = scale(imag[:, :, 0] + imag[:, :, 1], shift)
    out_real[:, :, 1] = scale(real[:, :, 0] - real[:, :, 1], shift)
    out_imag[:, :, 1] = scale(imag[:, :, 0] - imag[:, :, 1], shift)
    return out_real.reshape(-1), out_imag.reshape(-1)


def rotate(real, imag, block):
    """Multiply each block by its twiddles and round half up."""
    twiddle_real, twiddle_imag = twiddle(twiddle_exponents(block), block)
    real = real.reshape(-1, block)
    imag = imag.reshape(-1, block)
    half = 1 << (PRODUCT_SHIFT - 1)
    product_real = real * twiddle_real - imag * twiddle_imag + half
    product_imag = real * twiddle_imag + imag * twiddle_real + half
    out_real = product_real >> PRODUCT_SHIFT
    out_imag = product_imag >> PRODUCT_SHIFT
    return out_real.reshape(-1), out_imag.reshape(-1)


def transform_positions(real, imag, size, inverse, ranges=None):
    """Outputs in the engine's own order: position p holds bin bit_reverse(p).

    With a list as ranges, each stage and twiddle multiplier appends its
    label and the lowest and highest part that it forms before saturation.
    """
    check_size(size)
    real = np.array(real, dtype=np.int64).reshape(-1)
    imag = np.array(imag, dtype=np.int64).reshape(-1)
    if real.size != size or imag.size != size:
        raise ValueError("a frame holds exactly %d points" % size)
    if (real.min() < POINT_MIN or real.max() > POINT_MAX
            or imag.min() < POINT_MIN or imag.max() > POINT_MAX):
        raise ValueError("points must be 16-bit signed integers")

    # The inverse runs the forward engine on points with I and Q swapped
    if inverse:
        real, imag = imag, real

    stage = first_stage(size)
    for block in pair_sizes(size):
        real, imag = butterfly_first(real, imag, block // 2, halves(stage, size, inverse))
        real, imag = limit(real, imag, "stage %d" % stage, ranges)
        real, imag = butterfly_second(real, imag, block // 4, halves(stage + 1, size, inverse))
        real, imag = limit(real, imag, "stage %d" % (stage + 1), ranges)
        stage += 2
        if block > 4:
            real, imag = rotate(real, imag, block)
            real, imag = limit(real, imag, "W%d" % block, ranges)

    if inverse:
        real, imag = imag, real
    return real, imag


def transform_parts(real, imag, size, inverse):
    """Transform separate I and Q arrays in natural order, in natural bin order."""
    position_real, position_imag = transform_positions(real, imag, size, inverse)
    order = output_order(size)
    out_real = np.empty(size, dtype=np.int64)
    out_imag = np.empty(size, dtype=np.int64)
    out_real[order] = position_real
    out_imag[order] = position_imag
    return out_real, out_imag


def transform(data, size, inverse):
    """Transform one frame of N complex integer points in natural order.

    The forward transform is sum x[n] exp(-j 2 pi n k / N) / 64, the
    inverse the same with the + sign and divided by N, each as the engine
    rounds it. The result is a complex128 array in natural bin order whose
    parts are integers.
    """
    data = np.asarray(data)
    real = np.real(data)
    imag = np.imag(data)
    if np.any(real != np.round(real)) or np.any(imag != np.round(imag)):
        raise ValueError("points must have integer parts")
    out_real, out_imag = transform_parts(real.astype(np.int64), imag.astype(np.int64),
                                         size, inverse)
    return out_real + 1j * out_imag


def reference(data, size, inverse):
    """The ideal transform that the engine approximates, in floating point."""
    data = np.asarray(data, dtype=np.complex128)
    if inverse:
        return np.fft.ifft(data)
    return np.fft.fft(data) * FORWARD_GAIN


def table_module():
    """Text of the RTL twiddle table module."""
    def table(name, values, entries):
        lines = ["  localparam logic [%d*%d-1:0] %s = {" % (entries, TABLE_BITS, name)]
        entries = ["%d'd%d" % (TABLE_BITS, value) for value in values[::-1]]
        for start in range(0, len(entries), 8):
            chunk = ", ".join(entries[start:start + 8])
            ending = "," if start + 8 < len(entries) else ""
            lines.append("    " + chunk + ending)
        lines.append("  };")
        return lines

    last = TABLE_ENTRIES - 1
    lines = [
        "// Generated by model/transform.py (python3 model/transform.py --table FILE), do not edit",
        "// Transform twiddle table",
        "",
        "module prach_transform_twiddle_table (",
        "  input  logic [7:0]  address,",
        "  output logic [14:0] cosine,",
        "  output logic [14:0] sine",
        ");",
        "",
        "  // Entry r holds %d cos and %d sin of 2 pi r / %d, rounded half up, entry 0 lowest"
        % (TWIDDLE_AMPLITUDE, TWIDDLE_AMPLITUDE, TABLE_POINTS),
    ]
    lines += table("COSINE", TABLE_COSINE[:last], last)
    lines += table("SINE", TABLE_SINE[:last], last)
    lines += [
        "",
        "  // Address %d, the octant edge, is the one address with bit 7 set" % last,
        "  assign cosine = address[7] ? %d'd%d : COSINE[address[6:0] * %d +: %d];"
        % (TABLE_BITS, TABLE_COSINE[last], TABLE_BITS, TABLE_BITS),
        "  assign sine = address[7] ? %d'd%d : SINE[address[6:0] * %d +: %d];"
        % (TABLE_BITS, TABLE_SINE[last], TABLE_BITS, TABLE_BITS),
        "",
        "endmodule",
        "",
    ]
    return "\n".join(lines)


def main(arguments):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--table", metavar="FILE", help="write the twiddle table module")
    options = parser.parse_args(arguments)
    if options.table:
        with open(options.table, "w") as handle:
            handle.write(table_module())
        print("wrote %s" % options.table)
    else:
        parser.print_help()
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
