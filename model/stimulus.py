"""Noise-free sample streams and the frame timebase."""

import dataclasses

import numpy as np

from beamformer import BEAMS, BEAM_LIMIT, beamform, steer
from correlator import FRAME_SAMPLES
from longcode import chips

SLOT_SAMPLES = 5120
SLOTS = 15
SAMPLE_LIMIT = 127


@dataclasses.dataclass(frozen=True)
class Signal:
    """One user on one beam, the gain times the code chip at the true frame index."""

    beam: int
    code: int
    offset: int
    gain: complex
    first: int
    end: int

    def chips_at(self, true_frames):
        chip_i, chip_q = chips(self.code)
        index = ((true_frames - self.offset) % FRAME_SAMPLES) >> 1
        return chip_i[index] + 1j * chip_q[index]


def design_frames(count, loads):
    """Frame index that the timebase gives each sample, from reset at (0, 0).

    A load (sample index, slot) stands for a SLOT_NEXT write before that
    sample, which carries north_slot.
    """
    loads = dict(loads)
    frames = np.empty(count, dtype=np.int64)
    slot, sample = 0, 0
    for index in range(count):
        if index in loads:
            slot, sample = loads[index], 0
        frames[index] = SLOT_SAMPLES * slot + sample
        sample += 1
        if sample == SLOT_SAMPLES:
            slot, sample = (slot + 1) % SLOTS, 0
    return frames


def true_frames(count, start):
    return (start + np.arange(count)) % FRAME_SAMPLES


def beam_targets(signals, frames):
    count = len(frames)
    target = np.zeros((count, BEAMS), dtype=np.complex128)
    busy = np.zeros((count, BEAMS), dtype=bool)
    for signal in signals:
        span = slice(signal.first, signal.end)
        if busy[span, signal.beam].any():
            raise ValueError("two signals share beam %d in samples %d to %d"
                             % (signal.beam, signal.first, signal.end - 1))
        if abs(signal.gain.real) + abs(signal.gain.imag) > BEAM_LIMIT:
            raise ValueError("gain %s would clip beam %d" % (signal.gain, signal.beam))
        busy[span, signal.beam] = True
        target[span, signal.beam] = signal.gain * signal.chips_at(frames[span])
    return target


def antenna_samples(signals, frames):
    """Antenna samples (I, Q), each (samples, 8), whose beams are exactly the signals."""
    target = beam_targets(signals, frames)
    target_i = np.rint(target.real).astype(np.int64)
    target_q = np.rint(target.imag).astype(np.int64)
    antenna_i, antenna_q = steer(target_i, target_q)

    peak = max(np.abs(antenna_i).max(), np.abs(antenna_q).max())
    if peak > SAMPLE_LIMIT:
        raise ValueError("antenna sample %d is out of the 8-bit range" % peak)
    beam_i, beam_q = beamform(antenna_i, antenna_q)
    if not (np.array_equal(beam_i, target_i) and np.array_equal(beam_q, target_q)):
        raise ValueError("beamformer output differs from the intended beams")
    return antenna_i, antenna_q


def sample_lines(antenna_i, antenna_q, slot_flags):
    lines = []
    for values_i, values_q, flag in zip(antenna_i, antenna_q, slot_flags):
        word = int(flag) << 128
        for antenna in range(8):
            word |= (int(values_i[antenna]) & 0xFF) << (16 * antenna)
            word |= (int(values_q[antenna]) & 0xFF) << (16 * antenna + 8)
        lines.append("%033x" % word)
    return lines


def parse_sample_line(line):
    word = int(line, 16)
    values = [(word >> (8 * byte)) & 0xFF for byte in range(16)]
    values = [value - 256 if value > 127 else value for value in values]
    return values[0::2], values[1::2], (word >> 128) & 1
