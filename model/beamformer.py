"""Eight fixed beams from the eight antennas."""

import numpy as np

ANTENNAS = 8
BEAMS = 8
BEAM_LIMIT = 31

# 256 exp(-2 pi j m / 8), with 1/sqrt(2) taken as 181/256
TWIDDLE_I = np.array([256, 181, 0, -181, -256, -181, 0, 181], dtype=np.int64)
TWIDDLE_Q = np.array([0, -181, -256, -181, 0, 181, 256, 181], dtype=np.int64)


def full_precision(antenna_i, antenna_q, twiddle_i=TWIDDLE_I, twiddle_q=TWIDDLE_Q):
    """Y[k] before rounding, for arrays of shape (samples, 8)."""
    antenna_i = np.asarray(antenna_i, dtype=np.int64)
    antenna_q = np.asarray(antenna_q, dtype=np.int64)
    index = (np.arange(ANTENNAS)[:, None] * np.arange(BEAMS)[None, :]) % 8
    weight_i = twiddle_i[index]
    weight_q = twiddle_q[index]
    sum_i = antenna_i @ weight_i - antenna_q @ weight_q
    sum_q = antenna_i @ weight_q + antenna_q @ weight_i
    return sum_i, sum_q


def round_beam(value):
    return np.clip((value + 2048) // 4096, -BEAM_LIMIT, BEAM_LIMIT)


def beamform(antenna_i, antenna_q):
    """Beam samples b[k] (I and Q, each of shape (samples, 8))."""
    sum_i, sum_q = full_precision(antenna_i, antenna_q)
    return round_beam(sum_i), round_beam(sum_q)


def steer(beam_i, beam_q):
    """Antenna samples whose beams should be the given integer beam samples.

    Every antenna carries 2 b[k] along the steering vector of beam k, which
    the beamformer sums to 4096 b[k]. Rounding the antennas to integers moves
    these sums by up to about 1,450, so the caller checks with beamform().
    """
    beam = np.asarray(beam_i, dtype=np.float64) + 1j * np.asarray(beam_q, dtype=np.float64)
    phase = np.exp(2j * np.pi * np.outer(np.arange(BEAMS), np.arange(ANTENNAS)) / 8)
    antenna = 2 * beam @ phase
    return (np.floor(antenna.real + 0.5).astype(np.int64),
            np.floor(antenna.imag + 0.5).astype(np.int64))
