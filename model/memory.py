"""Occasion store and NR accumulator model."""

import numpy as np

LTE_POINTS = 1024
NR_POINTS = 256
STREAMS = 8
LANES = 4
ACCUMULATOR_WORDS_PER_STREAM = NR_POINTS // LANES
SAMPLE_MAX = 32767


def repetition_shift(repetitions):
    """Return ceil(log2 R), the right shift applied to every repetition."""
    if repetitions < 1:
        raise ValueError("repetitions must be at least 1")
    return int(repetitions - 1).bit_length()


def scale(values, shift):
    """Shift right with round half up, as the accumulator does."""
    values = np.asarray(values, dtype=np.int64)
    return (values + ((1 << shift) >> 1)) >> shift


def accumulate(samples, repetitions):
    """Sum the scaled repetitions of an NR occasion.

    samples is an integer array (256 R, 8, 2) of 16-bit I and Q, indexed by
    fe_index, stream and component. The result is the (256, 8, 2) array that
    the accumulator holds after the last repetition.
    """
    samples = np.asarray(samples, dtype=np.int64)
    if samples.shape != (NR_POINTS * repetitions, STREAMS, 2):
        raise ValueError("samples must have shape (256 R, 8, 2)")
    if samples.min() < -SAMPLE_MAX - 1 or samples.max() > SAMPLE_MAX:
        raise ValueError("samples must be 16-bit")
    shift = repetition_shift(repetitions)
    total = np.zeros((NR_POINTS, STREAMS, 2), dtype=np.int64)

    # add each repetition, saturating at the top of the 16-bit range
    for repetition in range(repetitions):
        part = samples[repetition * NR_POINTS:(repetition + 1) * NR_POINTS]
        total = np.minimum(total + scale(part, shift), SAMPLE_MAX)
    return total


def store_time_place(t):
    """Word and lane of time sample t in its stream's store bank."""
    return t // LANES, t % LANES


def store_bin_place(k):
    """Word and lane of spectrum bin k in its stream's store bank."""
    return k % 256, k // 256


def accumulator_time_place(stream, t):
    """Bank, word and lane of time sample t of a stream in the accumulator."""
    return (stream // 4,
            (stream % 4) * ACCUMULATOR_WORDS_PER_STREAM + t // LANES,
            t % LANES)


def accumulator_bin_place(stream, k):
    """Bank, word and lane of spectrum bin k of a stream in the accumulator."""
    return (stream // 4,
            (stream % 4) * ACCUMULATOR_WORDS_PER_STREAM + k % ACCUMULATOR_WORDS_PER_STREAM,
            k // ACCUMULATOR_WORDS_PER_STREAM)


def bit_reverse(value, bits):
    """Reverse the low bits of value."""
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


def transform_output_bin(position, points):
    """Bin that transform output position p carries."""
    return bit_reverse(position, int(points).bit_length() - 1)


def pack_point(i_value, q_value):
    """32-bit memory point with I in bits 15:0 and Q in bits 31:16."""
    return ((int(q_value) & 0xFFFF) << 16) | (int(i_value) & 0xFFFF)


def unpack_point(point):
    """I and Q of a 32-bit memory point."""
    i_value = point & 0xFFFF
    q_value = (point >> 16) & 0xFFFF
    return i_value - ((i_value & 0x8000) << 1), q_value - ((q_value & 0x8000) << 1)


def pack_word(points):
    """128-bit word from four points, lane 0 in bits 31:0."""
    word = 0
    for lane, point in enumerate(points):
        word |= (int(point) & 0xFFFFFFFF) << (32 * lane)
    return word


def store_bank_words(time_samples):
    """Words of one store bank that holds a captured stream (1,024 points)."""
    words = []
    for word in range(256):
        words.append(pack_word(time_samples[LANES * word:LANES * word + LANES]))
    return words


def _self_check():
    print("memory model: checking layouts")
    for t in range(LTE_POINTS):
        word, lane = store_time_place(t)
        assert word * LANES + lane == t
    for position in range(LTE_POINTS):
        k = transform_output_bin(position, LTE_POINTS)
        word, lane = store_bin_place(k)
        assert word == bit_reverse(position >> 2, 8)
        assert lane == bit_reverse(position & 3, 2)
    for position in range(NR_POINTS):
        k = transform_output_bin(position, NR_POINTS)
        bank, word, lane = accumulator_bin_place(5, k)
        assert bank == 1 and word == 64 + bit_reverse(position >> 2, 6)
        assert lane == bit_reverse(position & 3, 2)

    print("memory model: checking full-scale accumulation")
    for repetitions in range(1, 16):
        for level in (SAMPLE_MAX, -SAMPLE_MAX - 1):
            samples = np.full((NR_POINTS * repetitions, STREAMS, 2), level)
            total = accumulate(samples, repetitions)
            assert total.min() >= -SAMPLE_MAX - 1 and total.max() <= SAMPLE_MAX
    print("memory model: checks passed")


if __name__ == "__main__":
    _self_check()
