"""Root spectrum and correlation model of prach_zc, bit for bit."""

import numpy as np

LTE_SEQUENCE_LENGTH = 839
NR_SEQUENCE_LENGTH = 139

# Phase to angle conversion: angle = (phi * ANGLE_SCALE[n] + 2^16) >> 17,
# which equals round(1024 phi / n) for every phi below n.
ANGLE_SHIFT = 17
ANGLE_SCALE = {839: 159973, 139: 965595}
ANGLE_BITS = 10

# Coefficient scale: 1.0 is 2^15
UNITY = 1 << 15


def sequence_length(size):
    """Sequence length for a transform size given as 1024 or 256 points."""
    points = transform_points(size)
    return LTE_SEQUENCE_LENGTH if points == 1024 else NR_SEQUENCE_LENGTH


def transform_points(size):
    """Accept 1024 or 256, or the package codes SIZE_1024 (0) and SIZE_256 (1)."""
    if size in (0, 1024):
        return 1024
    if size in (1, 256):
        return 256
    raise ValueError("size must be 1024 or 256")


def inverse_root(u, n):
    """Inverse of u modulo n, found as the hardware finds it: by search."""
    if not 1 <= u < n:
        raise ValueError("root out of range")
    product = u
    candidate = 1
    while product != 1:
        candidate += 1
        product = (product + u) % n
    return candidate


def half(x, n):
    """x / 2 modulo an odd n."""
    return (x + n) >> 1 if x & 1 else x >> 1


def start_phase(v, n):
    """Phase phi((n-1)/2), the first bin's phase, which is (v - 2) / 8 mod n."""
    x = (v - 2) % n
    for _ in range(3):
        x = half(x, n)
    return x


def subcarrier(k, size):
    """PRACH subcarrier m of transform bin k, or None outside the allocation."""
    points = transform_points(size)
    n = sequence_length(size)
    m = (k + (n - 1) // 2) % points
    return m if m < n else None


def root_phase(u, size):
    """Integer phase phi per bin k (natural order), None outside the allocation.

    Produced by the second-order recurrence that the hardware runs, starting
    at bin 0, which carries subcarrier (n-1)/2.
    """
    points = transform_points(size)
    n = sequence_length(size)
    v = inverse_root(u, n)
    phase = start_phase(v, n)
    step = (n + 1) // 2
    phases = []
    for k in range(points):
        if subcarrier(k, size) is None:
            phases.append(None)
            continue
        phases.append(phase)
        phase = (phase + step) % n
        step = (step + v) % n
    return phases


def direct_phase(u, size):
    """phi(m) = u (v m)(v m + 1) / 2 mod n, per bin, for checking."""
    n = sequence_length(size)
    v = pow(u, -1, n)
    phases = []
    for k in range(transform_points(size)):
        m = subcarrier(k, size)
        phases.append(None if m is None else (u * (v * m) * (v * m + 1) // 2) % n)
    return phases


def angle(phi, n):
    """Binary angle, 1,024 to the turn, nearest to 2 pi phi / n."""
    return ((phi * ANGLE_SCALE[n] + (1 << (ANGLE_SHIFT - 1))) >> ANGLE_SHIFT) % (1 << ANGLE_BITS)


def octant_table():
    """Cosine and sine of 2 pi i / 1024 for i = 0 to 128, scaled by 2^15."""
    index = np.arange(129)
    theta = 2.0 * np.pi * index / 1024.0
    cosine = np.floor(UNITY * np.cos(theta) + 0.5).astype(np.int64)
    sine = np.floor(UNITY * np.sin(theta) + 0.5).astype(np.int64)
    return cosine, sine


COSINE_TABLE, SINE_TABLE = octant_table()


def cosine_sine(a):
    """Signed cosine and sine of angle a (1,024 to the turn), as the hardware forms them."""
    octant = a >> 7
    rest = a & 127
    index = 128 - rest if octant & 1 else rest
    swap = ((octant >> 1) ^ octant) & 1
    cosine = int(COSINE_TABLE[index])
    sine = int(SINE_TABLE[index])
    if swap:
        cosine, sine = sine, cosine
    if ((octant >> 2) ^ (octant >> 1)) & 1:
        cosine = -cosine
    if (octant >> 2) & 1:
        sine = -sine
    return cosine, sine


def saturate(x):
    return int(min(max(x, -32768), 32767))


def multiply(yi, yq, cosine, sine):
    """(yi + j yq)(cos - j sin), rounded half up at 2^15 and saturated."""
    real = (yi * cosine + yq * sine + (1 << 14)) >> 15
    imag = (yq * cosine - yi * sine + (1 << 14)) >> 15
    return saturate(real), saturate(imag)


def correlate(spectrum, u, size):
    """Integer I and Q that prach_zc feeds the transform in an inverse pass.

    spectrum is a pair (I, Q) of integer arrays of the transform size, in
    natural bin order, as the store holds them.
    """
    spectrum_i, spectrum_q = spectrum
    n = sequence_length(size)
    phases = root_phase(u, size)
    out_i = np.zeros(len(phases), dtype=np.int64)
    out_q = np.zeros(len(phases), dtype=np.int64)
    for k, phi in enumerate(phases):
        if phi is None:
            continue
        cosine, sine = cosine_sine(angle(phi, n))
        out_i[k], out_q[k] = multiply(int(spectrum_i[k]), int(spectrum_q[k]), cosine, sine)
    return out_i, out_q


def forward(samples):
    """Forward passes go through unchanged."""
    samples_i, samples_q = samples
    return np.asarray(samples_i, dtype=np.int64).copy(), np.asarray(samples_q, dtype=np.int64).copy()


def table_rtl():
    """Text of rtl/prach_zc_table.sv."""
    lines = [
        "// Octant cosine and sine table of prach_zc",
        "// Generated by model/zc.py (python3 model/zc.py --table); do not edit.",
        "",
        "module prach_zc_table (",
        "  input  logic        clk,",
        "  input  logic [7:0]  index,",
        "  output logic [15:0] cosine,",
        "  output logic [15:0] sine",
        ");",
        "",
        "  logic [7:0] entry;",
        "",
        "  localparam logic [15:0] COSINE [129] = '{",
    ]
    for i, value in enumerate(COSINE_TABLE):
        lines.append("    16'd%d%s" % (value, "," if i < 128 else ""))
    lines.append("  };")
    lines.append("")
    lines.append("  localparam logic [15:0] SINE [129] = '{")
    for i, value in enumerate(SINE_TABLE):
        lines.append("    16'd%d%s" % (value, "," if i < 128 else ""))
    lines.append("  };")
    lines += [
        "",
        "  // Read entry 128 for every index with bit 7 set, so that no read",
        "  // passes the end of the tables; only 128 itself is reachable there.",
        "  assign entry = index[7] ? 8'd128 : index;",
        "",
        "  always_ff @(posedge clk) begin",
        "    cosine <= COSINE[entry];",
        "    sine <= SINE[entry];",
        "  end",
        "",
        "endmodule",
        "",
    ]
    return "\n".join(lines)


if __name__ == "__main__":
    import sys
    if "--table" in sys.argv:
        sys.stdout.write(table_rtl())
