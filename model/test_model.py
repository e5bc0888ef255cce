#!/usr/bin/env python3
# ============================================================================
# test_model.py
# Self-checks of the acquisition engine reference model
# ============================================================================

import filecmp
import math
import os
import shutil
import sys
import unittest

import numpy as np

MODEL_DIR = os.path.dirname(os.path.abspath(__file__))
ROOT_DIR = os.path.dirname(MODEL_DIR)
CASES_DIR = os.path.join(ROOT_DIR, "tests", "cases")
SCRATCH_DIR = os.path.join(ROOT_DIR, "build", "model")
sys.path.insert(0, MODEL_DIR)

import acq_model as model  # noqa: E402
import gen_cases  # noqa: E402

TABLE = model.twiddle_table()


# ============================================================================
# Bank schedule
# ============================================================================

def check_schedule(pass_bits, schedule_of=model.pass_schedule, start_offset=0):
    """Walk every cycle of a run of passes and assert the bank rules.

    start_offset moves the first read of every pass after the first
    relative to the cycle after the last write of the pass before.
    """
    accesses = {}
    last_write = {}
    cycle = 0

    for number, bit in enumerate(pass_bits):
        schedule = schedule_of(bit)
        assert len(schedule) == model.CYCLES, "a pass has 512 cycles"
        words = sorted(w for pair in schedule for w in pair)
        assert words == list(range(model.WORDS)), \
            f"pass {number + 1} does not visit every word exactly once"

        written = {}
        for c, (w_lo, w_hi) in enumerate(schedule):
            assert w_hi == w_lo | 1 << bit and not w_lo >> bit & 1
            assert model.bank(w_lo) & 1 != model.bank(w_hi) & 1, \
                f"pass {number + 1} cycle {c}: words in banks of equal parity"
            read_cycle = cycle + c
            write_cycle = read_cycle + model.WRITE_LATENCY
            for w in (w_lo, w_hi):
                if w in last_write:
                    assert read_cycle > last_write[w], \
                        f"pass {number + 1} reads word {w} before its write"
                accesses.setdefault(read_cycle, []).append(model.bank(w))
                accesses.setdefault(write_cycle, []).append(model.bank(w))
                written[w] = write_cycle

        last_write = written
        cycle = max(written.values()) + 1 + start_offset

    for when, banks in sorted(accesses.items()):
        assert len(banks) == len(set(banks)), \
            f"cycle {when}: a bank is accessed twice ({banks})"
    return cycle


def swapped_count_bits(bit):
    """Schedule with count bits 2 and 3 exchanged, for the negative test."""
    schedule = model.pass_schedule(bit)
    order = [(c & ~0xC) | (c >> 1 & 4) | (c << 1 & 8) for c in range(model.CYCLES)]
    return [schedule[c] for c in order]


class ScheduleTest(unittest.TestCase):

    def test_hypothesis_passes(self):
        bits = [step.bit for step in model.HYPOTHESIS_PASSES]
        self.assertEqual(len(bits), 21)
        self.assertEqual(bits, [9, 9, 8, 7, 6, 5, 4, 3, 2, 1, 0,
                                1, 2, 3, 4, 5, 6, 7, 8, 9, 9])
        end = check_schedule(bits)
        self.assertEqual(end, 21 * (model.CYCLES + model.WRITE_LATENCY))

    def test_code_load_passes(self):
        bits = [step.bit for step in model.CODE_LOAD_PASSES]
        self.assertEqual(bits, [9, 9, 8, 7, 6, 5, 4, 3, 2, 1, 0])
        check_schedule(bits)

    def test_wrong_schedule_fails(self):
        bits = [step.bit for step in model.HYPOTHESIS_PASSES]
        with self.assertRaisesRegex(AssertionError, "accessed twice"):
            check_schedule(bits, schedule_of=swapped_count_bits)
        with self.assertRaises(AssertionError):
            check_schedule(bits, start_offset=-model.WRITE_LATENCY)

    def test_bank_and_address(self):
        self.assertEqual([model.bank(w) for w in range(4)], [0, 1, 3, 2])
        self.assertEqual(model.bank(0x3FF), 2)
        self.assertEqual(model.address(0x3FF), 255)
        per_bank = {}
        for w in range(model.WORDS):
            per_bank.setdefault(model.bank(w), set()).add(model.address(w))
        self.assertTrue(all(len(a) == 256 for a in per_bank.values()))


# ============================================================================
# Twiddles, FFT and small units
# ============================================================================

class TwiddleTest(unittest.TestCase):

    def test_table_words(self):
        self.assertEqual(len(TABLE), 256)
        self.assertEqual(TABLE[0], 0x00C9FFFF)
        self.assertEqual(TABLE[255], 0xB505B505)

    def test_reflection(self):
        for k in range(model.WORDS):
            c, s = model.twiddle12(TABLE, k)
            angle = 2 * math.pi * k / model.POINTS
            self.assertLessEqual(abs(c - 1024 * math.cos(angle)), 1.0, k)
            self.assertLessEqual(abs(s - 1024 * math.sin(angle)), 1.0, k)

    def test_pair_shares_octant_word(self):
        for k in range(512):
            c, s = model.twiddle12(TABLE, k)
            self.assertEqual(model.twiddle12(TABLE, k + 512), (-s, c))


class FftTest(unittest.TestCase):

    def test_delta_code_transform(self):
        reverse = np.array([model.bitrev(i, 11) for i in range(model.POINTS)])
        for position in (0, 1, 5, 1024, 1500, 2047):
            x = np.zeros(model.POINTS, dtype=np.int64)
            x[position] = 100
            points, exponent = model.fft_passes(
                np.stack([x, 0 * x], axis=1), TABLE, code_mode=True)
            result = np.array([complex(*p) for p in points]) * 2.0 ** exponent
            reference = np.fft.fft(x)[reverse]
            self.assertLess(np.abs(result - reference).max(), 3.0)

    def test_period_against_numpy(self):
        rng = np.random.default_rng(11)
        code = gen_cases.code_words(gen_cases.ca_code(5))
        bins, _ = model.code_spectrum(code, TABLE)
        points = rng.integers(-9, 10, size=(model.POINTS, 2))
        result, exponent = model.fft_passes(points, TABLE, code_bins=bins)

        reverse = np.array([model.bitrev(i, 11) for i in range(model.POINTS)])
        code_frequency = np.zeros(model.POINTS, dtype=complex)
        code_frequency[reverse] = [complex(*b) for b in bins]
        z = points[:, 0] + 1j * points[:, 1]
        reference = np.fft.ifft(np.fft.fft(z) * code_frequency) * model.POINTS / 512
        fixed = np.array([complex(*p) for p in result]) * 2.0 ** exponent
        error = np.sqrt(np.mean(np.abs(fixed - reference) ** 2)
                        / np.mean(np.abs(reference) ** 2))
        self.assertLess(error, 0.1)

    def test_code_spectrum_words(self):
        code = gen_cases.code_words(gen_cases.ca_code(1))
        bins, words = model.code_spectrum(code, TABLE)
        self.assertEqual(len(words), 512)
        for c, (w_lo, w_hi) in enumerate(model.pass_schedule(0)):
            entries = [model.unpack_bin(words[c] >> (16 * lane)) for lane in range(4)]
            self.assertEqual(entries, [bins[w_lo], bins[w_hi],
                                       bins[w_lo + 1024], bins[w_hi + 1024]])
        self.assertTrue(all(-128 <= x <= 127 for b in bins for x in b))


class DopplerTest(unittest.TestCase):

    def test_against_numpy(self):
        # Rounding of 0.5 per component in stages 1 to 4 doubles through
        # every later stage. Inputs stay within 88 so that no stage saturates.
        bound = 0.5 * math.sqrt(2) * (16 + 8 + 4 + 2)
        rng = np.random.default_rng(5)
        worst = 0.0
        for trial in range(200):
            x = rng.integers(-88, 89, size=(32, 2))
            if trial % 10 == 0:
                tone = rng.integers(0, 32)
                phase = 100 * np.exp(2j * np.pi * tone * np.arange(32) / 32)
                x = np.stack([np.round(phase.real), np.round(phase.imag)], 1)
                x = x.astype(np.int64)
            fixed = self.by_bin(model.doppler_fft([tuple(v) for v in x.tolist()]))
            reference = np.fft.fft(x[:, 0] + 1j * x[:, 1])
            error = np.abs(fixed - reference).max()
            worst = max(worst, error)
            self.assertLess(error, bound + 0.01 * np.abs(reference).max(), trial)
        self.assertLess(worst, 12.0)

    def test_saturation(self):
        # Stage 1 rotates (255, 255) by 45 degrees to 361, clamped to 255.
        x = [(0, 0)] * 32
        x[4], x[20] = (127, 127), (-128, -128)
        fixed = self.by_bin(model.doppler_fft(x))
        k = np.arange(16)
        odd = 255 * np.exp(-2j * np.pi * 4 * k / 16)
        self.assertLess(np.abs(fixed[1::2] - odd).max(), 3.0)
        self.assertLess(np.abs(fixed[0::2]).max(), 3.0)
        for trial in range(20):
            rng = np.random.default_rng(trial)
            x = [tuple(v) for v in rng.choice([-128, 127], size=(32, 2)).tolist()]
            for i, q in model.doppler_fft(x):
                self.assertTrue(-4096 <= i <= 4095 and -4096 <= q <= 4095)

    @staticmethod
    def by_bin(outputs):
        fixed = np.zeros(32, dtype=complex)
        for q, (i, qq) in enumerate(outputs):
            fixed[model.bitrev(q, 5)] = complex(i, qq)
        return fixed


class UnitTest(unittest.TestCase):

    def test_fill_decode_and_wipe(self):
        beat = 0
        for k, nibble in enumerate([0x0, 0x1, 0x2, 0x3, 0x4, 0x8, 0xC, 0xF]):
            beat |= nibble << (4 * k)
        beats = [beat] + [0] * 255
        points = model.fill_points(beats, 0, 0)
        samples = [(1, 1), (3, 1), (-1, 1), (-3, 1), (1, 3), (1, -1), (1, -3), (-3, -3)]
        for (i, q), (si, sq) in zip(points[:8], samples):
            self.assertEqual((i, q), (2 * si + sq, 2 * sq - si))

        points = model.fill_points([0] * 256, 1 << 29, 0)
        for n in range(16):
            ci, cq = model.CARRIER_I[n % 8], model.CARRIER_Q[n % 8]
            self.assertEqual(points[n], (ci + cq, ci - cq))
        later = model.fill_points([0] * 256, 1 << 29, 2048 * 3 + 1)
        self.assertEqual(later[0], points[1])

    def test_code_points(self):
        words = [0] * 32
        words[0] = 1
        points = model.code_points(words)
        self.assertEqual(points[:3], [(-1, 0), (-1, 0), (-1, 0)])
        self.assertEqual(points[3], (1, 0))
        self.assertEqual(sum(1 for p in points if p[0] < 0), 3)

    def test_window_shift(self):
        self.assertEqual(model.window_shift([127, -128]), 0)
        self.assertEqual(model.window_shift([128]), 1)
        self.assertEqual(model.window_shift([-129]), 1)
        self.assertEqual(model.window_shift([2047, -2048]), 4)

    def test_slip(self):
        self.assertEqual([model.slip(0, p, 32768) for p in range(4)], [0, 1, 1, 2])
        self.assertEqual([model.slip(0, p, -32768) for p in range(4)], [0, 0, -1, -1])
        self.assertEqual(model.slip(1, 0, 65536), 32)
        self.assertEqual(model.slip(0, 1, 0x7FFFFFFF), 32768)

    def test_corner_turn(self):
        rows = []
        for p in range(32):
            entries = [model.pack_bin(-128 if j == 5 else j - 64, p) for j in range(128)]
            rows.append([sum(entries[4 * g + lane] << (16 * lane) for lane in range(4))
                         for g in range(32)])
        exponents = [20] * 32
        exponents[1] = 19
        exponents[2] = 10
        samples = model.corner_turn(rows, exponents, 1 << 3, 65536, 0)
        self.assertEqual(samples[32 * 5 + 0], (-128, 0))
        self.assertEqual(samples[32 * 4 + 1], (-128 >> 1, 0))
        self.assertEqual(samples[32 * 3 + 2], (-128 >> 7, 2 >> 7))
        self.assertEqual(samples[32 * 2 + 3], (127, -3))
        self.assertEqual(samples[32 * 127 + 1], (0, 0))

    def test_grid_and_peaks(self):
        outputs = [(0, 0)] * 4096
        outputs[32 * 3 + 1] = (4095, 4095)
        outputs[32 * 7 + 2] = (-64, 0)
        outputs[32 * 9 + 2] = (64, 0)
        grid = model.grid_update(None, outputs, True, 5, 5)
        self.assertEqual(grid[3][1], 32752)
        self.assertEqual(grid[7][2], 4)
        grid = model.grid_update(grid, outputs, False, 5, 6)
        self.assertEqual(grid[3][1], 65535)
        self.assertEqual(grid[7][2], 4 + 16)
        found = model.peaks(grid)
        self.assertEqual(found[0], (65535, 3, model.bitrev(1, 5)))
        self.assertEqual(found[1], (20, 7, model.bitrev(2, 5)))
        self.assertEqual(found[2], (20, 9, model.bitrev(2, 5)))
        self.assertEqual(found[3], (0, 0, 0))
        self.assertEqual(model.power_shift(5, 30), 0)
        self.assertEqual(model.power_shift(30, 5), 31)


class CodeGeneratorTest(unittest.TestCase):

    def test_first_chips(self):
        # First ten chips in octal, as listed for the C/A codes
        first_chips = {1: 0o1440, 7: 0o1131, 19: 0o1633, 32: 0o1712}
        for prn, octal in first_chips.items():
            chips = gen_cases.ca_code(prn)
            self.assertEqual(int("".join(map(str, chips[:10])), 2), octal, prn)
            self.assertEqual(sum(chips), 512, prn)


# ============================================================================
# Floating-point reference
# ============================================================================

def float_grid(beats, config, code_chips, signs):
    start, nco_freq, slip_rate, blocks = model.decode_config(config)
    sample_i, sample_q = model.decode_beats(beats)
    total = model.PERIODS * blocks * model.POINTS
    index = np.arange(total)
    samples = (sample_i + 1j * sample_q)[index % sample_i.size]
    phase = (index.astype(np.uint64) * np.uint64(nco_freq)) & np.uint64(model.MASK32)
    wiped = samples * np.exp(-2j * np.pi * phase.astype(np.float64) / 2 ** 32)

    chips = np.array(code_chips)
    local = 1.0 - 2 * chips[(1023 * np.arange(model.POINTS)) >> 11]
    local_spectrum = np.conj(np.fft.fft(local))
    window = (start + np.arange(model.DELAY_BINS)) % model.POINTS

    grid = np.zeros((model.DELAY_BINS, model.DOPPLER_BINS))
    for b in range(blocks):
        periods = wiped[b * 32 * 2048:(b + 1) * 32 * 2048].reshape(32, 2048)
        rows = np.fft.ifft(np.fft.fft(periods, axis=1) * local_spectrum, axis=1)
        rows = rows[:, window]
        matrix = np.zeros((model.DELAY_BINS, 32), dtype=complex)
        for p in range(32):
            shift = model.slip(b, p, slip_rate)
            sign = -1.0 if signs[b] >> p & 1 else 1.0
            for d in range(model.DELAY_BINS):
                if 0 <= d + shift < model.DELAY_BINS:
                    matrix[d, p] = sign * rows[p, d + shift]
        grid += np.abs(np.fft.fft(matrix, axis=1)) ** 2
    return grid


class FloatReferenceTest(unittest.TestCase):

    def test_synthetic_satellite(self):
        prn, delay, start, doppler_bin, blocks = 12, 1333, 1290, 27, 2
        hypothesis_hertz = -3200.0
        carrier_hertz = hypothesis_hertz + ((doppler_bin + 16) % 32 - 16) * 31.25
        slip_rate = gen_cases.consistent_slip_rate(carrier_hertz)
        nco_freq = gen_cases.nco_word(hypothesis_hertz)
        snapshot = gen_cases.satellite_snapshot(
            seed=22, beats=256 * 32 * blocks, prn=prn, delay=delay,
            nco_freq=nco_freq, doppler_bin=doppler_bin, slip_rate=slip_rate,
            cn0_dbhz=41.0, bit_phase=5)
        signs = gen_cases.sign_words(snapshot.data_sign, blocks)
        for word in signs:
            self.assertNotIn(word, (0, model.MASK32))
        config = [start, nco_freq, slip_rate & model.MASK32, blocks]
        chips = gen_cases.ca_code(prn)

        result = model.run_hypothesis(snapshot.beats, config, TABLE,
                                      gen_cases.code_words(chips), signs)
        last = result["result"][-10:]
        fixed_peak = ((last[0] >> 5) & 0x7F, last[0] & 0x1F)
        self.assertEqual(fixed_peak, (delay - start, doppler_bin))

        reference = float_grid(snapshot.beats, config, chips, signs)
        d, m = np.unravel_index(np.argmax(reference), reference.shape)
        self.assertEqual((int(d), int(m)), fixed_peak)

        fixed = np.zeros(reference.shape)
        for d in range(model.DELAY_BINS):
            for q in range(model.DOPPLER_BINS):
                fixed[d, model.bitrev(q, 5)] = result["grid"][d][q]
        unsaturated = fixed < model.GRID_MAX
        correlation = np.corrcoef(fixed[unsaturated], reference[unsaturated])[0, 1]
        self.assertGreater(correlation, 0.95)


# ============================================================================
# Case files
# ============================================================================

def read_hex(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    assert lines[0] == gen_cases.HEADER, path
    return [int(line, 16) for line in lines[1:]]


def signed12(value):
    return model.signed(value, 12)


class CaseFileTest(unittest.TestCase):

    def case_folders(self):
        names = [case.name for case in gen_cases.CASES]
        for name in names:
            self.assertTrue(os.path.isdir(os.path.join(CASES_DIR, name)), name)
        return [os.path.join(CASES_DIR, name) for name in names]

    def test_reload(self):
        for folder in self.case_folders():
            with self.subTest(case=os.path.basename(folder)):
                read = {name[:-4]: read_hex(os.path.join(folder, name))
                        for name in os.listdir(folder) if name.endswith(".hex")}
                beats, blocks, periods = read["meta"][:3]
                self.assertEqual(len(read["snapshot"]), beats)
                self.assertEqual(len(read["signs"]), blocks)
                self.assertEqual(periods, 32 * blocks)

                result = model.run_hypothesis(read["snapshot"], read["config"],
                                              read["twiddle"], read["code"],
                                              read["signs"])
                self.assertEqual(read["twiddle"], TABLE)
                self.assertEqual(read["result"], result["result"])
                self.assertEqual(read["code_spectrum"], result["code_spectrum"])
                self.assertEqual(read["rows"], [w for row in result["rows"] for w in row])
                self.assertEqual(read["row_exponent"], result["row_exponent"])
                points = [(signed12(w), signed12(w >> 12)) for w in read["fft_period0"]]
                self.assertEqual(points, result["fft_period0"])

    def test_flags(self):
        status = {case.name: read_hex(os.path.join(CASES_DIR, case.name, "result.hex"))
                  for case in gen_cases.CASES}
        for name, words in status.items():
            restart = [(words[10 * b + 9] >> 17) & 1 for b in range(len(words) // 10)]
            self.assertEqual(restart, [1] if name == "snapshot_short"
                             else [0] * len(restart), name)
            self.assertEqual((words[-1] >> 16) & 1, 1, name)

    def test_regenerate(self):
        output = os.path.join(SCRATCH_DIR, "regenerate")
        shutil.rmtree(output, ignore_errors=True)
        self.assertEqual(gen_cases.main(["--output", output]), 0)
        for folder in self.case_folders():
            name = os.path.basename(folder)
            files = sorted(os.listdir(folder))
            _, mismatch, errors = filecmp.cmpfiles(
                folder, os.path.join(output, name), files, shallow=False)
            self.assertEqual(mismatch + errors, [], name)


if __name__ == "__main__":
    unittest.main(verbosity=2)
