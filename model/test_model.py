"""Checks of the reference model itself. Run with pytest or as a script."""

import dataclasses
import os
import pathlib
import sys
import tempfile

# numpy must not start more threads than our share of the machine
for variable in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(variable, "2")

import numpy as np

import beamformer
import correlator
import longcode
import make_cases
import stimulus
from correlator import Job

RNG_SEED = 25213


# GF(2) helpers

def multiply_mod(left, right, modulus, degree=25):
    result = 0
    while right:
        if right & 1:
            result ^= left
        right >>= 1
        left <<= 1
        if left >> degree & 1:
            left ^= modulus
    return result


def power_mod(exponent, modulus):
    result, base = 1, 2
    while exponent:
        if exponent & 1:
            result = multiply_mod(result, base, modulus)
        base = multiply_mod(base, base, modulus)
        exponent >>= 1
    return result


def polynomial(feedback):
    return (1 << 25) | sum(1 << term for term in feedback)


def step_matrix(feedback):
    matrix = np.zeros((25, 25), dtype=np.int64)
    for row in range(24):
        matrix[row, row + 1] = 1
    matrix[24, list(feedback)] = 1
    return matrix


def matrix_power(matrix, exponent):
    result = np.eye(len(matrix), dtype=np.int64)
    while exponent:
        if exponent & 1:
            result = result @ matrix % 2
        matrix = matrix @ matrix % 2
        exponent >>= 1
    return result


def serial_sequence(state, feedback, length):
    bits = list(state)
    while len(bits) < length:
        bits.append(sum(bits[len(bits) - 25 + term] for term in feedback) % 2)
    return np.array(bits[:length], dtype=np.uint8)


def shifted_z(number, shift, length):
    """z(shift) to z(shift + length - 1), jumping the registers by matrix powers."""
    x_state = matrix_power(step_matrix(longcode.X_FEEDBACK), shift) @ longcode.x_start(number) % 2
    y_state = matrix_power(step_matrix(longcode.Y_FEEDBACK), shift) @ longcode.y_start() % 2
    return (serial_sequence(x_state, longcode.X_FEEDBACK, length)
            ^ serial_sequence(y_state, longcode.Y_FEEDBACK, length))


def c2_mismatches(number, x_taps=longcode.X_C2_TAPS, y_taps=longcode.Y_C2_TAPS):
    """Chips of C(i) over one frame that differ from C built on the direct shift of c1."""
    chip_i, chip_q = longcode.frame_chips(number, x_taps, y_taps)
    c2 = 1 - 2 * shifted_z(number, longcode.C2_SHIFT, longcode.FRAME_CHIPS).astype(np.int64)
    index = np.arange(longcode.FRAME_CHIPS)
    direct_q = chip_i * (-1) ** index * c2[2 * (index // 2)]
    return int(np.count_nonzero(direct_q != chip_q))


# Long code

def test_c2_tap_masks_by_polynomial_arithmetic():
    for feedback, taps in ((longcode.X_FEEDBACK, longcode.X_C2_TAPS),
                           (longcode.Y_FEEDBACK, longcode.Y_C2_TAPS)):
        mask = power_mod(longcode.C2_SHIFT, polynomial(feedback))
        assert mask == sum(1 << tap for tap in taps)


def test_c2_taps_against_matrix_power_shift():
    for number in (0, 1, 0x5A5A5A, 2**24 - 1):
        assert c2_mismatches(number) == 0


def test_bad_tap_is_detected():
    bad_x = (4, 7, 17)
    assert power_mod(longcode.C2_SHIFT, polynomial(longcode.X_FEEDBACK)) != sum(1 << t for t in bad_x)
    assert c2_mismatches(0x123456, x_taps=bad_x) > 1000


def test_fast_generator_matches_serial_recurrence():
    for number in (0, 0x9E3779):
        x, y = longcode.register_sequences(number, 3000)
        assert np.array_equal(x, serial_sequence(longcode.x_start(number), longcode.X_FEEDBACK, 3000))
        assert np.array_equal(y, serial_sequence(longcode.y_start(), longcode.Y_FEEDBACK, 3000))


def test_full_period_and_direct_shift():
    number = 0x3C0FFE
    length = longcode.PERIOD + 25
    x, y = longcode.register_sequences(number, length)

    # both registers repeat after exactly 2^25 - 1 steps (31 * 601 * 1801)
    for sequence in (x, y):
        assert np.array_equal(sequence[longcode.PERIOD:], sequence[:25])
        for factor in (31, 601, 1801):
            part = longcode.PERIOD // factor
            assert not np.array_equal(sequence[part:part + 25], sequence[:25])

    z = x ^ y
    shifted = z[longcode.C2_SHIFT:longcode.C2_SHIFT + longcode.FRAME_CHIPS]
    reach = max(longcode.X_C2_TAPS + longcode.Y_C2_TAPS)
    tapped = (longcode.tapped(x[:longcode.FRAME_CHIPS + reach], longcode.X_C2_TAPS, longcode.FRAME_CHIPS)
              ^ longcode.tapped(y[:longcode.FRAME_CHIPS + reach], longcode.Y_C2_TAPS, longcode.FRAME_CHIPS))
    assert np.array_equal(shifted, tapped)


def test_known_code_values():
    # z(i) = n_i + 1 for i < 24, z(24) = 0 and z(25) = n_0 + n_3
    for number in (0, 0xA5C30F):
        chip_i, _ = longcode.chips(number)
        bits = [(number >> bit) & 1 for bit in range(24)]
        assert list(chip_i[:24]) == [1 if bit else -1 for bit in bits]
        assert chip_i[24] == 1
        assert chip_i[25] == 1 - 2 * (bits[0] ^ bits[3])

    chip_i, chip_q = longcode.chips(0)
    assert np.all(np.abs(chip_i) == 1) and np.all(np.abs(chip_q) == 1)
    encoded = longcode.chip_bits(0)
    assert np.array_equal(encoded & 1, (chip_i < 0).astype(np.uint8))
    assert np.array_equal(encoded >> 1, (chip_q < 0).astype(np.uint8))


# Beamformer

def test_twiddles_are_rounded_fft_weights():
    exact = 256 * np.exp(-2j * np.pi * np.arange(8) / 8)
    assert np.all(np.abs(beamformer.TWIDDLE_I - exact.real) < 0.5)
    assert np.all(np.abs(beamformer.TWIDDLE_Q - exact.imag) < 0.5)


def test_radix2_fft_equals_direct_sum():
    rng = np.random.default_rng(RNG_SEED)
    antenna_i = rng.integers(-128, 128, size=(4000, 8))
    antenna_q = rng.integers(-128, 128, size=(4000, 8))
    direct_i, direct_q = beamformer.full_precision(antenna_i, antenna_q)

    # 4-point DFTs of the even and odd antennas, then T applied once
    antenna = antenna_i + 1j * antenna_q
    twiddle = beamformer.TWIDDLE_I + 1j * beamformer.TWIDDLE_Q
    power = (-1j) ** (np.outer(np.arange(4), np.arange(4)) % 4)
    even = antenna[:, 0::2] @ power
    odd = antenna[:, 1::2] @ power
    fft = 256 * np.tile(even, 2) + twiddle * np.tile(odd, 2)
    assert np.array_equal(np.rint(fft.real), direct_i)
    assert np.array_equal(np.rint(fft.imag), direct_q)

    # a wrong twiddle breaks the identity
    bad = beamformer.TWIDDLE_I.copy()
    bad[1] = 182
    wrong_i, _ = beamformer.full_precision(antenna_i, antenna_q, twiddle_i=bad)
    assert not np.array_equal(np.rint(fft.real), wrong_i)


def test_rounding_and_clamp():
    values = np.array([-2049, -2048, -1, 0, 2047, 2048, 6143, 6144, 31 * 4096 + 2047, 200000, -200000])
    assert list(beamformer.round_beam(values)) == [-1, 0, 0, 0, 0, 1, 1, 2, 31, 31, -31]


def test_steering_gives_exact_beams():
    target_i = np.zeros((500, 8), dtype=np.int64)
    target_q = np.zeros((500, 8), dtype=np.int64)
    chip_i, chip_q = longcode.chips(77)
    for beam in range(8):
        target_i[:, beam] = 5 * chip_i[beam:beam + 500]
        target_q[:, beam] = 5 * chip_q[beam:beam + 500]
    antenna_i, antenna_q = beamformer.steer(target_i, target_q)
    beam_i, beam_q = beamformer.beamform(antenna_i, antenna_q)
    assert np.array_equal(beam_i, target_i) and np.array_equal(beam_q, target_q)


# Correlation

def scalar_profile(beam_i, beam_q, n0, job, lanes, cells, phases=16):
    chip_i, chip_q = longcode.chips(job.code)
    result = {}
    for beam, delay in cells:
        phase = (delay // 8) % phases
        total = 0
        for dwell in range(job.dwells):
            sum_i = sum_q = 0
            for sample in range(phase + 16 * dwell, phase + 16 * dwell + 16):
                chip = ((n0 + sample - job.window - delay) % 76800) // 2
                b_i, b_q = int(beam_i[sample, beam]), int(beam_q[sample, beam])
                c_i, c_q = int(chip_i[chip]), int(chip_q[chip])
                sum_i += b_i * c_i + b_q * c_q
                sum_q += b_q * c_i - b_i * c_q
            assert abs(sum_i) <= 992 and abs(sum_q) <= 992
            total = min(total + sum_i ** 2 + sum_q ** 2, 2**24 - 1)
        result[beam, delay] = total
    return result


def test_profile_against_scalar_formulas():
    rng = np.random.default_rng(RNG_SEED)
    for lanes, job, n0 in ((24, Job(0x1234, 5, 3, 0), 76790),
                           (32, Job(0xFEDCBA, 76700, 2, 0), 76750),
                           (32, Job(42, 300, 20, 0), 100)):
        beam_i = rng.integers(-31, 32, size=(job.samples, 8))
        beam_q = rng.integers(-31, 32, size=(job.samples, 8))
        if job.dwells == 20:
            # a strong path on beam 3 at delay 9 drives its profile into saturation
            chip_i, chip_q = longcode.chips(job.code)
            index = ((n0 + np.arange(job.samples) - job.window - 9) % 76800) // 2
            beam_i[:, 3] = 31 * chip_i[index]
            beam_q[:, 3] = 31 * chip_q[index]
        words = correlator.profile(beam_i, beam_q, n0, job, lanes)
        cells = [(3, 9)] + [(int(rng.integers(8)), int(rng.integers(8 * lanes))) for _ in range(60)]
        for (beam, delay), value in scalar_profile(beam_i, beam_q, n0, job, lanes, cells).items():
            assert words[beam, delay] == value
        if job.dwells == 20:
            assert words[3, 9] == 2**24 - 1

    # a wrong dwell phase (lane mod 8) is caught
    wrong = scalar_profile(beam_i, beam_q, n0, job, lanes, [(1, 100), (6, 200)], phases=8)
    assert any(words[cell] != value for cell, value in wrong.items())


def test_single_path_energy():
    lanes = 24
    for gain, dwells, expected in ((5, 2, 51200), (4 + 3j, 4, 102400), (16, 64, 2**24 - 1), (15, 64, 14745600)):
        job = Job(0x0BEEF0, 1234, dwells, 0)
        frames = 40000 + np.arange(job.samples)
        signal = stimulus.Signal(2, job.code, job.window + 77, gain, 0, job.samples)
        target = stimulus.beam_targets([signal], frames)
        words = correlator.profile(target.real.astype(int), target.imag.astype(int), 40000, job, lanes)
        assert words[2, 77] == expected
        assert words[2, 77] == words.max()


def test_ranking_and_result_words():
    lanes = 24
    words = np.zeros((8, 192), dtype=np.int64)
    words[5, 10] = 1000 * 512
    words[2, 100] = 1000 * 512
    words[2, 30] = 1000 * 512
    words[7, 0] = 2**24 - 1
    words[0, 191] = 999 * 512
    words[1, 1] = 10
    assert correlator.ranked_cells(words, lanes)[:6] == [
        (7, 0, 2**24 - 1), (2, 30, 512000), (2, 100, 512000), (5, 10, 512000), (0, 191, 511488), (1, 1, 10)]
    assert correlator.ranked_cells(words, lanes)[6] == (0, 0, 0)

    result = correlator.result_words(words, Job(0, 0, 1, 1000), lanes)
    assert result == [0x3807FFFF, 0x10F03E80, 0x13203E80, 0x80000000 | 5 << 27 | 10 << 19 | 16000]
    assert correlator.result_words(words, Job(0, 0, 1, 32767), lanes) == [0x80000000 | 0x3807FFFF]
    assert correlator.result_words(words * 0, Job(0, 0, 1, 1), lanes) == [0xC0000000]

    # the threshold is met with equality, and the top eight are the limit
    many = np.zeros((8, 192), dtype=np.int64)
    many[:, 50] = 512
    many[3, 60] = 512
    result = correlator.result_words(many, Job(0, 0, 1, 1), lanes)
    assert len(result) == 8 and result[-1] >> 31 == 1
    assert [(word >> 27) & 7 for word in result] == [0, 1, 2, 3, 3, 4, 5, 6]


def test_job_word_fields():
    job = Job(0xABCDEF, 76799, 255, 32767)
    word = job.word()
    assert word & 0xFFFFFF == 0xABCDEF
    assert (word >> 24) & 0x1FFFF == 76799
    assert (word >> 41) & 0xFF == 255
    assert word >> 49 == 32767


def test_timebase_loads_and_wrap():
    frames = stimulus.design_frames(5300, [(0, 14), (5200, 3)])
    assert frames[0] == 71680 and frames[5119] == 76799 and frames[5120] == 0
    assert frames[5199] == 79 and frames[5200] == 15360 and frames[5299] == 15459
    assert list(stimulus.design_frames(3, [])) == [0, 1, 2]


# Case generator

def test_robustness_check_rejects_a_low_threshold():
    case = make_cases.search(32, np.random.default_rng(1))
    case.jobs[3] = dataclasses.replace(case.jobs[3], threshold=10)
    try:
        make_cases.build(case)
    except SystemExit as error:
        assert "start" in str(error) or "designed" in str(error)
    else:
        raise AssertionError("a threshold below the cross-correlation passed")


def test_robustness_check_rejects_a_short_signal():
    case = make_cases.search(32, np.random.default_rng(1))
    low, _ = case.ranges[2]
    case.signals = [dataclasses.replace(signal, end=low + 60) if signal.beam in (4, 1) else signal
                    for signal in case.signals]
    try:
        make_cases.build(case)
    except SystemExit as error:
        assert "job 2: start" in str(error)
    else:
        raise AssertionError("a path that ends inside the job passed")


def read_hex(path):
    lines = path.read_text().splitlines()
    assert lines[0].startswith("// Generated by model/make_cases.py")
    return lines[1:]


def test_committed_cases_match_model():
    lanes = make_cases.read_lanes()
    for builder in make_cases.CASES:
        name = builder.__name__
        params = [int(line, 16) for line in read_hex(make_cases.CASES_DIR / (name + ".params.hex"))]
        samples = read_hex(make_cases.CASES_DIR / (name + ".samples.hex"))
        jobs_hex = read_hex(make_cases.CASES_DIR / (name + ".jobs.hex"))
        expect = [int(line, 16) for line in read_hex(make_cases.CASES_DIR / (name + ".expect.hex"))]
        assert params[0] == 1 and params[5] == lanes, name
        assert params[1] == len(samples) and params[2] == len(jobs_hex) and params[3] == len(expect)
        assert all(len(line) == 33 for line in samples) and all(len(line) == 16 for line in jobs_hex)

        loads = [(params[7 + 2 * k], params[8 + 2 * k]) for k in range(params[6])]
        parsed = [stimulus.parse_sample_line(line) for line in samples]
        antenna_i = np.array([entry[0] for entry in parsed])
        antenna_q = np.array([entry[1] for entry in parsed])
        flags = [index for index, entry in enumerate(parsed) if entry[2]]
        assert flags == [index for index, _ in loads]

        jobs = []
        for line in jobs_hex:
            word = int(line, 16)
            jobs.append(Job(word & 0xFFFFFF, (word >> 24) & 0x1FFFF, (word >> 41) & 0xFF, word >> 49))
        frames = stimulus.design_frames(len(samples), loads)
        starts = [(low, int(frames[low])) for low, _ in make_cases.start_ranges(jobs)]
        words = correlator.case_words(antenna_i, antenna_q, jobs, starts, lanes)
        checked = [word for job_words in words[params[4]:] for word in job_words]
        assert checked == expect, name


def test_committed_cases_reach_every_lane():
    lanes = make_cases.read_lanes()
    words = []
    for builder in make_cases.CASES:
        words += [int(line, 16) for line in read_hex(make_cases.CASES_DIR / (builder.__name__ + ".expect.hex"))]
    assert make_cases.missing_lanes(words, lanes) == []
    trimmed = [word for word in words if word & correlator.EMPTY or ((word >> 27) & 7, (word >> 22) & 31) != (6, 0)]
    assert make_cases.missing_lanes(trimmed, lanes) == [(6, 0)]


def test_generator_reproduces_committed_cases():
    with tempfile.TemporaryDirectory() as directory:
        saved = sys.argv
        sys.argv = ["make_cases.py", "--output", directory]
        try:
            make_cases.main()
        finally:
            sys.argv = saved
        for path in sorted(pathlib.Path(directory).iterdir()):
            assert path.read_bytes() == (make_cases.CASES_DIR / path.name).read_bytes(), path.name


if __name__ == "__main__":
    tests = [value for name, value in sorted(globals().items()) if name.startswith("test_")]
    failed = 0
    for test in tests:
        try:
            test()
            print("PASS", test.__name__)
        except Exception as error:
            failed += 1
            print("FAIL", test.__name__, repr(error))
    print("%d passed, %d failed" % (len(tests) - failed, failed))
    sys.exit(1 if failed else 0)
