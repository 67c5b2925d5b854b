#!/usr/bin/env python3
import math
import shutil
import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))

import sre_model
from make_cases import CASES_FOLDER
from sre_model import SAMPLES, Config, ModelError, search_counts

MODEL_FOLDER = Path(__file__).resolve().parent


def scalar_bin(samples, config, frequency):
    """One bin computed sample by sample with plain integers, as a second reading of the formats."""
    shift = config.shift
    powers = []
    for lag in config.lag_list:
        accumulator_i = 0
        accumulator_q = 0
        for n in range(SAMPLES):
            part_i = 0
            part_q = 0
            for polarization in range(2):
                a = int(samples[polarization, 0, n])
                b = int(samples[polarization, 1, n])
                c = int(samples[polarization, 0, n - lag]) if n >= lag else 0
                d = int(samples[polarization, 1, n - lag]) if n >= lag else 0
                part_i += a * c + b * d
                part_q += b * c - a * d
            if shift:
                part_i = (part_i + 2 ** (shift - 1)) // 2 ** shift
                part_q = (part_q + 2 ** (shift - 1)) // 2 ** shift
            part_i = max(-128, min(127, part_i))
            part_q = max(-128, min(127, part_q))

            k = (n * frequency % 2 ** 24) // 2 ** 18
            cosine = math.floor(31 * math.cos(2 * math.pi * k / 64) + 0.5)
            sine = math.floor(31 * math.sin(2 * math.pi * k / 64) + 0.5)
            accumulator_i += part_i * cosine + part_q * sine
            accumulator_q += part_q * cosine - part_i * sine
        rounded_i = (accumulator_i + 1024) // 2048
        rounded_q = (accumulator_q + 1024) // 2048
        powers.append(rounded_i ** 2 + rounded_q ** 2)
    return powers


def random_samples(seed, level):
    rng = np.random.default_rng(seed)
    return np.clip(np.round(rng.normal(0.0, level, (2, 2, SAMPLES))), -128, 127).astype(np.int64)


class Arithmetic(unittest.TestCase):

    def test_table_is_symmetric(self):
        for k in range(64):
            self.assertEqual(sre_model.COSINE[k], -sre_model.COSINE[(k + 32) % 64])
            self.assertEqual(sre_model.SINE[k], sre_model.COSINE[(k - 16) % 64])

    def test_rounding_examples(self):
        self.assertEqual(sre_model.round_shift(128, 8), 1)
        self.assertEqual(sre_model.round_shift(127, 8), 0)
        self.assertEqual(sre_model.round_shift(-128, 8), 0)
        self.assertEqual(sre_model.round_shift(-129, 8), -1)
        self.assertEqual(sre_model.round_shift(-1025, 11), -1)
        self.assertEqual(sre_model.round_shift(5, 0), 5)

    def test_pack_round_trip(self):
        samples = random_samples(11, 60)
        self.assertTrue(np.array_equal(sre_model.unpack_record(sre_model.pack_record(samples)), samples))

    def test_lane_order(self):
        samples = np.zeros((2, 2, SAMPLES), dtype=np.int64)
        samples[0, 0, 9] = -2
        samples[1, 1, 15] = 5
        beats = sre_model.pack_record(samples)
        self.assertEqual(beats[1], (0xFE << 16) | (0x05 << (128 + 16 * 7 + 8)))

    def test_vector_bins_match_scalar(self):
        for seed, level, shift, lags, frequency in ((21, 40, 8, 0x4321, 0x6C01A3), (22, 100, 0, 0xF0A5, 0xFFF123),
                                                    (23, 90, 15, 0x0000, 0x123456)):
            samples = random_samples(seed, level)
            config = Config(f_start=0, f_step=0, bins=1, records_log2=0, lags=lags, shift=shift)
            products_i, products_q = sre_model.record_lag_products(samples, config)
            accumulator_i, accumulator_q = sre_model.accumulate(products_i, products_q, frequency)
            vector = [int(p) for p in sre_model.bin_power(accumulator_i, accumulator_q)]
            self.assertEqual(vector, scalar_bin(samples, config, frequency))

    def test_search_counts(self):
        self.assertEqual(search_counts(144, 0, 6)["passes"], 26)
        self.assertEqual(search_counts(144, 0, 6)["captures"], 1)
        self.assertEqual(search_counts(10, 3, 6)["passes"], 32)
        self.assertEqual(search_counts(10, 3, 6)["captures"], 22)
        self.assertEqual(search_counts(17, 0, 6)["masked_engines"], 1)
        self.assertEqual(search_counts(144, 0, 4)["passes"], 38)
        self.assertEqual(search_counts(144, 0, 8)["passes"], 20)
        with self.assertRaises(ModelError):
            search_counts(145, 0, 6)
        with self.assertRaises(ModelError):
            search_counts(0, 0, 6)

    def test_zoom_window_is_symmetric(self):
        for engines in range(4, 9):
            offsets = [((f + (1 << 23)) & 0xFFFFFF) - (1 << 23) for f in sre_model.zoom_frequencies(0, 100, engines)]
            self.assertEqual(offsets, [-o for o in reversed(offsets)])


class Cases(unittest.TestCase):

    def run_check(self, folder):
        return subprocess.run([sys.executable, str(MODEL_FOLDER / "check_cases.py"), "--cases", str(folder)],
                              capture_output=True, text=True)

    def test_stored_cases_pass(self):
        run = self.run_check(CASES_FOLDER)
        self.assertEqual(run.returncode, 0, run.stdout)

    def test_corrupted_result_is_rejected(self):
        with tempfile.TemporaryDirectory() as scratch:
            folder = Path(scratch) / "cases"
            shutil.copytree(CASES_FOLDER, folder)
            path = folder / "tie" / "result.hex"
            lines = path.read_text().splitlines()
            lines[2] = lines[2][:-1] + ("0" if lines[2][-1] != "0" else "1")
            path.write_text("\n".join(lines) + "\n")

            run = self.run_check(folder)
            self.assertNotEqual(run.returncode, 0)
            self.assertIn("tie        FAIL", run.stdout)
            self.assertIn("result.hex differs from the model run", run.stdout)


if __name__ == "__main__":
    unittest.main()
