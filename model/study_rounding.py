#!/usr/bin/env python3
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))

import waveform
from make_cases import distance, rate_word
from sre_model import POWER_SHIFT, Config, pack_record, record_lag_products, search

RECORDS = 48
SETTINGS = ((20, 8), (20, 6), (40, 8))
POWER_SHIFTS = (POWER_SHIFT, 14)
STEP = 0x1800
BINS = 144


def study_level(level, shift_setting, seed):
    rng = np.random.default_rng(seed)
    spacing = STEP >> 4
    lag_sum_sizes = []
    errors = {shift: [] for shift in (0,) + POWER_SHIFTS}
    differing = {shift: [] for shift in POWER_SHIFTS}
    powers = {shift: [] for shift in POWER_SHIFTS}

    for _ in range(RECORDS):
        # Symbol rate anywhere between coarse bins 20 and 124
        position = rng.uniform(20.0, 124.0)
        rate = rate_word(rng.uniform(0.38, 0.46))
        config = Config(f_start=(rate - round(position * STEP)) & 0xFFFFFF, f_step=STEP, bins=BINS,
                        records_log2=0, lags=0xC841, shift=shift_setting)
        signal = waveform.shaped_qpsk(rng, waveform.word_to_rate(rate), rolloff=0.25, dispersion=12.0)
        samples = waveform.quantize(rng, signal, level, 15.0)
        records = [pack_record(samples)]

        products_i, products_q = record_lag_products(samples, config)
        lag_sum_sizes.append(np.mean(np.abs(products_i) + np.abs(products_q)) / 2.0)

        exact = search(config, records, power_shift=0)
        errors[0].append(distance(exact.phases[2].peak_frequency, rate) / spacing)
        for shift in POWER_SHIFTS:
            rounded = search(config, records, power_shift=shift)
            errors[shift].append(distance(rounded.phases[2].peak_frequency, rate) / spacing)
            differing[shift].append(distance(rounded.phases[2].peak_frequency, exact.phases[2].peak_frequency) / spacing)
            powers[shift].append(rounded.phases[2].peak_power)

    rows = []
    for shift in POWER_SHIFTS:
        moved = [abs(round(d)) for d in differing[shift]]
        rows.append([
            f"{level}",
            f"{shift_setting}",
            f"{np.mean(lag_sum_sizes):.1f}",
            f"{shift}",
            f"{int(np.median(powers[shift]))}",
            f"{sum(m > 0 for m in moved)}",
            f"{sum(m == 1 for m in moved)}",
            f"{sum(2 <= m < 16 for m in moved)}",
            f"{sum(m >= 16 for m in moved)}",
            f"{max(moved)}",
            f"{np.median(np.abs(errors[shift])):.2f}",
            f"{np.median(np.abs(errors[0])):.2f}",
        ])
    return rows


def print_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(cell.ljust(width) for cell, width in zip(header, widths)))
    print(rule)
    for row in rows:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)))
    print(rule)


def main():
    rows = []
    for index, (level, shift_setting) in enumerate(SETTINGS):
        rows += study_level(level, shift_setting, 2001 + index)

    print(f"Second-zoom peak with rounded powers against exact powers, B = {BINS}, F_STEP = 0x{STEP:x}, "
          f"R = 1, E = 6, {RECORDS} records a row")
    print("Moves of the result against exact powers and errors against the true symbol rate are in")
    print("second-zoom spacings (F_STEP/16). rms is the sample level per part, mean |L| the mean lag-sum part.")
    print("Exact powers square the accumulators without rounding. The lag sums are rounded to 8 bits in both.")
    print()
    print_table(["rms", "S", "mean |L|", "dropped bits", "median power", "moved", "by 1", "by 2 to 15",
                 "by 16 or more", "largest", "median error", "median error exact"], rows)


if __name__ == "__main__":
    main()
