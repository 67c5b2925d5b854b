#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))

import waveform
from case_files import case_texts
from sre_model import (ENGINES_DEFAULT, PHASE_BITS, PHASE_MASK, Config, check, pack_record, record_lag_products,
                       search, search_counts, unpack_record)

CASES_FOLDER = Path(__file__).resolve().parent.parent / "tests" / "cases"


def rate_word(rate):
    return round(rate * (1 << PHASE_BITS)) & PHASE_MASK


def distance(word, target):
    return ((word - target + (1 << (PHASE_BITS - 1))) & PHASE_MASK) - (1 << (PHASE_BITS - 1))


def qpsk_records(rng, count, rate, level, snr_db, dispersion=0.0):
    records = []
    for _ in range(count):
        signal = waveform.shaped_qpsk(rng, waveform.word_to_rate(rate), rolloff=0.25, dispersion=dispersion)
        records.append(pack_record(waveform.quantize(rng, signal, level, snr_db)))
    return records


def tone_records(rng, count, rate, level, snr_db):
    records = []
    for _ in range(count):
        signal = waveform.tone_pair(rng, waveform.word_to_rate(rate))
        records.append(pack_record(waveform.quantize(rng, signal, level, snr_db)))
    return records


def record_count(config):
    return search_counts(config.bins, config.records_log2, config.engines)["captures"]


# CASES

def workload(engines):
    # Symbol rate 0.37 of a coarse spacing above bin 61, residual dispersion of 12 samples per cycle/sample
    rng = np.random.default_rng(1001)
    step = 0x1800
    rate = rate_word(0.4219)
    config = Config(f_start=(rate - round(61.37 * step)) & PHASE_MASK, f_step=step, bins=144,
                    records_log2=0, lags=0xC841, shift=8, engines=engines)
    records = qpsk_records(rng, record_count(config), rate, level=40, snr_db=15.0, dispersion=12.0)
    result = search(config, records)
    check(result.phases[0].peak in (61, 62), "workload: coarse peak is not next to the symbol rate")
    return config, records, result


def average(engines):
    rng = np.random.default_rng(1002)
    step = 0x1800
    rate = rate_word(0.3551)
    config = Config(f_start=(rate - round(4.3 * step)) & PHASE_MASK, f_step=step, bins=10,
                    records_log2=3, lags=0x4321, shift=8, engines=engines)
    records = qpsk_records(rng, record_count(config), rate, level=36, snr_db=6.0)
    result = search(config, records)
    check(result.phases[0].peak in (4, 5), "average: coarse peak is not next to the symbol rate")
    return config, records, result


def partial(engines):
    # The line sits on the frequency that the first masked engine would have, bin B
    rng = np.random.default_rng(1003)
    step = 0x1000
    bins = 17
    start = rate_word(0.2713)
    rate = (start + bins * step) & PHASE_MASK
    config = Config(f_start=start, f_step=step, bins=bins, records_log2=0, lags=0x7531, shift=8, engines=engines)
    records = tone_records(rng, record_count(config), rate, level=40, snr_db=20.0)
    result = search(config, records)

    check(search_counts(bins, 0, engines)["masked_engines"] > 0, "partial: no engine is masked")
    unmasked = Config(f_start=start, f_step=step, bins=bins + 1, records_log2=0, lags=config.lags, shift=8, engines=engines)
    check(search(unmasked, records).phases[0].peak == bins, "partial: the masked bin would not win")
    check(result.phases[0].peak == bins - 1, "partial: coarse peak is not the last bin")
    return config, records, result


def tie(engines):
    rng = np.random.default_rng(1004)
    rate = rate_word(0.4102)
    config = Config(f_start=rate, f_step=0, bins=8, records_log2=0, lags=0x4321, shift=8, engines=engines)
    records = qpsk_records(rng, record_count(config), rate, level=40, snr_db=15.0)
    result = search(config, records)
    check(all(phase.peak == 0 for phase in result.phases), "tie: a peak index is not 0")
    check(result.phases[0].peak_power > 0, "tie: the tied power is 0")
    return config, records, result


def shift0(engines):
    # Grid across frequency 0, where the saturated lag sums keep their largest line
    rng = np.random.default_rng(1005)
    step = 0x1800
    config = Config(f_start=(-round(5.4 * step)) & PHASE_MASK, f_step=step, bins=12,
                    records_log2=0, lags=0x3210, shift=0, engines=engines)
    records = qpsk_records(rng, record_count(config), rate_word(0.3808), level=90, snr_db=12.0)
    result = search(config, records)
    check(saturated_fraction(config, records) > 0.5, "shift0: lag sums are not mostly saturated")
    check(config.f_start + (config.bins - 1) * step > PHASE_MASK, "shift0: the grid does not wrap")
    check(abs(distance(result.phases[2].peak_frequency, 0)) < step, "shift0: the result is not near frequency 0")
    return config, records, result


def shift15(engines):
    rng = np.random.default_rng(1006)
    step = 0x1800
    rate = rate_word(0.4487)
    config = Config(f_start=(rate - round(6.2 * step)) & PHASE_MASK, f_step=step, bins=12,
                    records_log2=0, lags=0x4321, shift=15, engines=engines)
    records = qpsk_records(rng, record_count(config), rate, level=90, snr_db=15.0)
    result = search(config, records)
    check(result.phases[2].peak_power > 0, "shift15: the result power is 0")
    return config, records, result


def offset(engines):
    # A clean line 0.45 of a coarse spacing above bin 5
    rng = np.random.default_rng(1007)
    step = 0x2000
    start = rate_word(0.3127)
    rate = (start + round(5.45 * step)) & PHASE_MASK
    config = Config(f_start=start, f_step=step, bins=12, records_log2=0, lags=0x4321, shift=8, engines=engines)
    records = tone_records(rng, record_count(config), rate, level=40, snr_db=20.0)
    result = search(config, records)
    check(result.phases[0].peak == 5, "offset: coarse peak is not bin 5")
    check(abs(distance(result.phases[2].peak_frequency, rate)) <= step >> 4,
          "offset: the result is more than one second-zoom spacing from the line")
    return config, records, result


def saturated_fraction(config, records):
    products_i, products_q = record_lag_products(unpack_record(records[0]), config)
    parts = np.concatenate([products_i.ravel(), products_q.ravel()])
    return float(np.mean((parts == 127) | (parts == -128)))


CASES = {
    "workload": workload,
    "average": average,
    "partial": partial,
    "tie": tie,
    "shift0": shift0,
    "shift15": shift15,
    "offset": offset,
}


def generate(name, engines=ENGINES_DEFAULT):
    config, records, result = CASES[name](engines)
    return case_texts(config, records, result)


def main():
    parser = argparse.ArgumentParser(description="Write the bench cases from the reference model.")
    parser.add_argument("--engines", type=int, default=ENGINES_DEFAULT, help="NUM_ENGINES of the cases")
    parser.add_argument("--out", type=Path, default=CASES_FOLDER, help="folder of the case folders")
    parser.add_argument("names", nargs="*", default=list(CASES), help="cases to write")
    arguments = parser.parse_args()

    for name in arguments.names:
        folder = arguments.out / name
        folder.mkdir(parents=True, exist_ok=True)
        for file_name, text in generate(name, arguments.engines).items():
            (folder / file_name).write_text(text)
        size = sum(path.stat().st_size for path in folder.iterdir())
        print(f"{name:10s} {size:8d} bytes")


if __name__ == "__main__":
    main()
