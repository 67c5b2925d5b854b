#!/usr/bin/env python3
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))

import waveform
from make_cases import distance, rate_word
from sre_model import PHASE_MASK, Config, pack_record, search, zoom_frequencies
from study_rounding import print_table

RECORDS = 16
STEP = 0x2000
BINS = 12
PEAK_BIN = 5
OFFSETS = (0.45, -0.45)


def nearest(frequencies, target):
    return min(range(len(frequencies)), key=lambda j: (abs(distance(frequencies[j], target)), j))


def grid_error(config, rate):
    """Error when every phase picks the bin nearest the line, in second-zoom spacings."""
    coarse = [(config.f_start + b * config.f_step) & PHASE_MASK for b in range(config.bins)]
    centre = coarse[nearest(coarse, rate)]
    for half_spacing in (config.f_step >> 3, config.f_step >> 5):
        window = zoom_frequencies(centre, half_spacing, config.engines)
        centre = window[nearest(window, rate)]
    return distance(centre, rate) / (config.f_step >> 4)


def study(engines, offset, signal_name, seed):
    rng = np.random.default_rng(seed)
    errors = []
    coarse_peaks = set()
    for _ in range(RECORDS):
        start = rate_word(rng.uniform(0.30, 0.40))
        rate = (start + round((PEAK_BIN + offset) * STEP)) & PHASE_MASK
        config = Config(f_start=start, f_step=STEP, bins=BINS, records_log2=0, lags=0x4321, shift=8, engines=engines)
        if signal_name == "line":
            signal = waveform.tone_pair(rng, waveform.word_to_rate(rate))
        else:
            signal = waveform.shaped_qpsk(rng, waveform.word_to_rate(rate), rolloff=0.25)
        records = [pack_record(waveform.quantize(rng, signal, 40, 30.0 if signal_name == "line" else 20.0))]
        result = search(config, records)
        errors.append(distance(result.phases[2].peak_frequency, rate) / (STEP >> 4))
        coarse_peaks.add(result.phases[0].peak)
    return errors, grid_error(config, rate), coarse_peaks


def main():
    rows = []
    seed = 3001
    for signal_name in ("line", "QPSK"):
        for engines in range(4, 9):
            row = [signal_name, f"{engines}"]
            for offset in OFFSETS:
                errors, ideal, coarse_peaks = study(engines, offset, signal_name, seed)
                seed += 1
                row += [f"{ideal:+.2f}", f"{np.mean(errors):+.2f}", f"{np.max(np.abs(errors)):.2f}"]
            rows.append(row)

    print(f"Final error against a cyclic feature at +0.45 and -0.45 coarse spacings from bin {PEAK_BIN}, "
          f"B = {BINS}, F_STEP = 0x{STEP:x}, R = 1, S = 8, {RECORDS} records each")
    print("Errors are in second-zoom spacings (F_STEP/16). The grid error assumes every phase picks the bin")
    print("nearest the feature. line: two tones per polarization at 30 dB SNR, QPSK: shaped QPSK at the")
    print("symbol rate at 20 dB SNR. Both at an rms of 40 per part.")
    print()
    print_table(["signal", "E", "+0.45 grid", "+0.45 mean", "+0.45 largest", "-0.45 grid", "-0.45 mean", "-0.45 largest"], rows)


if __name__ == "__main__":
    main()
