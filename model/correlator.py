"""Cell correlation with staggered dwells, profile words, ranking and result words."""

import dataclasses

import numpy as np

from beamformer import beamform
from longcode import chips

FRAME_SAMPLES = 76800
DWELL_SAMPLES = 16
STAGGER = 15
PROFILE_MAX = 2**24 - 1
THRESHOLD_UNIT = 512
REPORTED = 8

LAST = 1 << 31
EMPTY = 1 << 30


@dataclasses.dataclass(frozen=True)
class Job:
    code: int
    window: int
    dwells: int
    threshold: int

    def word(self):
        return (self.code
                | self.window << 24
                | self.dwells << 41
                | self.threshold << 49)

    @property
    def samples(self):
        return DWELL_SAMPLES * self.dwells + STAGGER


def delays(lanes):
    return np.arange(8 * lanes)


def lane_phase(lanes):
    return (delays(lanes) // 8) % 16


def products(beam_i, beam_q, frames, job, lanes):
    """p = b conj(C(i)) for every sample, beam and delay, as arrays (samples, 8, 8 LANES)."""
    chip_i, chip_q = chips(job.code)
    frames = np.asarray(frames, dtype=np.int64)
    index = ((frames[:, None] - job.window - delays(lanes)[None, :]) % FRAME_SAMPLES) >> 1
    code_i = chip_i[index].astype(np.int32)[:, None, :]
    code_q = chip_q[index].astype(np.int32)[:, None, :]
    beam_i = np.asarray(beam_i, dtype=np.int32)[:, :, None]
    beam_q = np.asarray(beam_q, dtype=np.int32)[:, :, None]
    return beam_i * code_i + beam_q * code_q, beam_q * code_i - beam_i * code_q


def running_sums(product_i, product_q):
    shape = (1,) + product_i.shape[1:]
    zero = np.zeros(shape, dtype=np.int32)
    return (np.concatenate([zero, np.cumsum(product_i, axis=0, dtype=np.int32)]),
            np.concatenate([zero, np.cumsum(product_q, axis=0, dtype=np.int32)]))


def profile_at(sums_i, sums_q, start, job, lanes):
    """Profile words (8, 8 LANES) of the job whose sample 0 is row `start` of the sums."""
    count = 8 * lanes
    first = start + lane_phase(lanes)[None, :] + DWELL_SAMPLES * np.arange(job.dwells)[:, None]
    column = np.arange(count)[None, :]

    # S[w] for every dwell, as (dwells, delay, beam)
    dwell_i = sums_i[first + DWELL_SAMPLES, :, column] - sums_i[first, :, column]
    dwell_q = sums_q[first + DWELL_SAMPLES, :, column] - sums_q[first, :, column]
    energy = dwell_i.astype(np.int64) ** 2 + dwell_q.astype(np.int64) ** 2

    # saturating at the end equals saturating at every addition
    return np.minimum(energy.sum(axis=0), PROFILE_MAX).T


def profile(beam_i, beam_q, n0, job, lanes):
    """Profile words (8, 8 LANES) for the job's samples and the frame index n0 of sample 0."""
    beam_i = np.asarray(beam_i)[:job.samples]
    beam_q = np.asarray(beam_q)[:job.samples]
    if len(beam_i) != job.samples:
        raise ValueError("job needs %d samples, got %d" % (job.samples, len(beam_i)))
    frames = (n0 + np.arange(job.samples)) % FRAME_SAMPLES
    sums_i, sums_q = running_sums(*products(beam_i, beam_q, frames, job, lanes))
    return profile_at(sums_i, sums_q, 0, job, lanes)


def ranked_cells(words, lanes):
    """Top cells as (beam, delay, P): P descending, then beam, then delay ascending."""
    count = 8 * lanes
    flat = np.asarray(words, dtype=np.int64).reshape(-1)
    key = flat * 2048 + (2047 - np.arange(flat.size))
    top = np.argpartition(-key, REPORTED - 1)[:REPORTED]
    top = top[np.argsort(-key[top])]
    return [(int(cell // count), int(cell % count), int(flat[cell])) for cell in top]


def result_words(words, job, lanes):
    reported = [cell for cell in ranked_cells(words, lanes)
                if cell[2] >= job.threshold * THRESHOLD_UNIT]
    if not reported:
        return [LAST | EMPTY]
    result = [beam << 27 | delay << 19 | value >> 5 for beam, delay, value in reported]
    result[-1] |= LAST
    return result


def job_words(beam_i, beam_q, n0, job, lanes):
    return result_words(profile(beam_i, beam_q, n0, job, lanes), job, lanes)


def case_words(antenna_i, antenna_q, jobs, starts, lanes):
    """Result words of every job from the antenna samples, each job given its
    first sample index and the frame index n0 of that sample."""
    beam_i, beam_q = beamform(antenna_i, antenna_q)
    words = []
    for job, (first, n0) in zip(jobs, starts):
        end = first + job.samples
        words.append(job_words(beam_i[first:end], beam_q[first:end], n0, job, lanes))
    return words
