"""Uplink long scrambling code of 3GPP TS 25.213, section 4.3.2.2."""

import functools

import numpy as np

FRAME_CHIPS = 38400
PERIOD = 2**25 - 1
C2_SHIFT = 16777232

# x(i+25) and y(i+25) as sums of these terms
X_FEEDBACK = (0, 3)
Y_FEEDBACK = (0, 1, 2, 3)

# taps that give x and y shifted by C2_SHIFT
X_C2_TAPS = (4, 7, 18)
Y_C2_TAPS = (4, 6, 17)


def lfsr_sequence(start, feedback, length):
    sequence = np.zeros(max(length, 25), dtype=np.uint8)
    sequence[:25] = start
    filled = 25

    # We step by 25m chips at once, using s(n) = sum of s(n - 25m + f m),
    # which holds for every power of two m because p(D)^m = p(D^m) over GF(2).
    while filled < length:
        m = 1
        while 50 * m <= filled:
            m *= 2
        count = min(22 * m, length - filled)
        block = np.zeros(count, dtype=np.uint8)
        for term in feedback:
            origin = filled - 25 * m + term * m
            block ^= sequence[origin:origin + count]
        sequence[filled:filled + count] = block
        filled += count
    return sequence[:length]


def x_start(number):
    return [(number >> bit) & 1 for bit in range(24)] + [1]


def y_start():
    return [1] * 25


def register_sequences(number, length):
    x = lfsr_sequence(x_start(number), X_FEEDBACK, length)
    y = lfsr_sequence(y_start(), Y_FEEDBACK, length)
    return x, y


def tapped(sequence, taps, length):
    bits = np.zeros(length, dtype=np.uint8)
    for tap in taps:
        bits ^= sequence[tap:tap + length]
    return bits


def frame_chips(number, x_taps=X_C2_TAPS, y_taps=Y_C2_TAPS):
    """C(i) for i = 0 to 38,399 as two int8 arrays (I part, Q part) of +1 and -1."""
    reach = max(max(x_taps), max(y_taps))
    x, y = register_sequences(number, FRAME_CHIPS + reach)
    z1 = x[:FRAME_CHIPS] ^ y[:FRAME_CHIPS]
    z2 = tapped(x, x_taps, FRAME_CHIPS) ^ tapped(y, y_taps, FRAME_CHIPS)
    c1 = 1 - 2 * z1.astype(np.int8)
    c2 = 1 - 2 * z2.astype(np.int8)

    # c2 is sampled at the even chip of each pair, and (-1)^i alternates it
    c2_pair = np.repeat(c2[0::2], 2)
    alternate = np.tile(np.array([1, -1], dtype=np.int8), FRAME_CHIPS // 2)
    return c1, c1 * alternate * c2_pair


@functools.lru_cache(maxsize=64)
def chips(number):
    chip_i, chip_q = frame_chips(number)
    chip_i.setflags(write=False)
    chip_q.setflags(write=False)
    return chip_i, chip_q


def chip_bits(number):
    """Two-bit chips as sent to the partitions (bit 0 I, bit 1 Q, 1 for -1)."""
    chip_i, chip_q = chips(number)
    return (chip_i < 0).astype(np.uint8) | ((chip_q < 0).astype(np.uint8) << 1)
