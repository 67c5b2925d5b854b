import math
from dataclasses import dataclass, field

import numpy as np

SAMPLES = 2048
LANES = 8
BEATS = SAMPLES // LANES
LAG_COUNT = 4
LAG_SUM_BITS = 18
PHASE_BITS = 24
TABLE_BITS = 6
TABLE_AMPLITUDE = 31
ACCUMULATOR_BITS = 28
POWER_SHIFT = 11
MAX_BINS = 144
ENGINES_DEFAULT = 4
FIRST_ZOOM_ADDRESS = 160
SECOND_ZOOM_ADDRESS = 176

PHASE_MASK = (1 << PHASE_BITS) - 1


class ModelError(Exception):
    pass


def check(condition, message):
    if not condition:
        raise ModelError(message)


# NCO TABLE

def make_table():
    cosine = []
    sine = []
    for k in range(1 << TABLE_BITS):
        angle = 2.0 * math.pi * k / (1 << TABLE_BITS)
        for value, target in ((TABLE_AMPLITUDE * math.cos(angle), cosine),
                              (TABLE_AMPLITUDE * math.sin(angle), sine)):
            fraction = value - math.floor(value)
            check(abs(fraction - 0.5) > 1e-9, f"table entry {k} is a rounding tie")
            target.append(math.floor(value + 0.5))
    return np.array(cosine, dtype=np.int64), np.array(sine, dtype=np.int64)


COSINE, SINE = make_table()

# Largest |I*C + Q*S| for lag parts within -128..127, reached at C = S = 22.
ROTATED_BOUND = 128 * int(np.max(np.abs(COSINE) + np.abs(SINE)))


# CONFIGURATION

@dataclass(frozen=True)
class Config:
    f_start: int
    f_step: int
    bins: int
    records_log2: int
    lags: int
    shift: int
    engines: int = ENGINES_DEFAULT

    def __post_init__(self):
        check(0 <= self.f_start <= PHASE_MASK, "F_START is not a 24-bit word")
        check(0 <= self.f_step <= PHASE_MASK, "F_STEP is not a 24-bit word")
        check(1 <= self.bins <= MAX_BINS, f"B = {self.bins} is outside 1 to {MAX_BINS}")
        check(0 <= self.records_log2 <= 3, "RECORDS is outside 0 to 3")
        check(0 <= self.lags < (1 << 16), "LAGS is not a 16-bit word")
        check(0 <= self.shift <= 15, "SHIFT is outside 0 to 15")
        check(4 <= self.engines <= 8, "NUM_ENGINES is outside 4 to 8")

    @property
    def records(self):
        return 1 << self.records_log2

    @property
    def lag_list(self):
        return [(self.lags >> (4 * k)) & 15 for k in range(LAG_COUNT)]


def search_counts(bins, records_log2, engines=ENGINES_DEFAULT):
    check(1 <= bins <= MAX_BINS, f"B = {bins} is outside 1 to {MAX_BINS}")
    records = 1 << records_log2
    coarse_passes = -(-bins // engines)
    return {
        "coarse_passes_per_record": coarse_passes,
        "passes": records * (coarse_passes + 2),
        "captures": 3 * records - 2,
        "masked_engines": coarse_passes * engines - bins,
    }


def phase_records(records):
    coarse = list(range(records))
    first_zoom = [records - 1] + list(range(records, 2 * records - 1))
    second_zoom = [2 * records - 2] + list(range(2 * records - 1, 3 * records - 2))
    return coarse, first_zoom, second_zoom


# SAMPLE FORMAT

def signed8(value):
    return value - 256 if value >= 128 else value


def unpack_record(beats):
    """Return samples[polarization, part, n] with polarization X=0, Y=1 and part I=0, Q=1."""
    check(len(beats) == BEATS, f"a record is {BEATS} beats, not {len(beats)}")
    samples = np.zeros((2, 2, SAMPLES), dtype=np.int64)
    for k, beat in enumerate(beats):
        check(0 <= beat < (1 << 256), f"beat {k} is not a 256-bit word")
        for polarization in range(2):
            for lane in range(LANES):
                word = (beat >> (128 * polarization + 16 * lane)) & 0xFFFF
                n = LANES * k + lane
                samples[polarization, 0, n] = signed8(word & 0xFF)
                samples[polarization, 1, n] = signed8(word >> 8)
    return samples


def pack_record(samples):
    check(samples.shape == (2, 2, SAMPLES), "samples must have shape (2, 2, 2048)")
    check(samples.min() >= -128 and samples.max() <= 127, "samples must fit 8 bits")
    beats = []
    for k in range(BEATS):
        beat = 0
        for polarization in range(2):
            for lane in range(LANES):
                n = LANES * k + lane
                word = (int(samples[polarization, 0, n]) & 0xFF) | ((int(samples[polarization, 1, n]) & 0xFF) << 8)
                beat |= word << (128 * polarization + 16 * lane)
        beats.append(beat)
    return beats


# LAG UNIT

def round_shift(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def lag_products(samples, lag, shift):
    """Rounded lag sum L[n] for one lag, as two int64 arrays (I, Q)."""
    check(0 <= lag <= 15, "lag is outside 0 to 15")
    part_i = np.zeros(SAMPLES, dtype=np.int64)
    part_q = np.zeros(SAMPLES, dtype=np.int64)
    for polarization in range(2):
        a = samples[polarization, 0]
        b = samples[polarization, 1]
        c = np.zeros(SAMPLES, dtype=np.int64)
        d = np.zeros(SAMPLES, dtype=np.int64)
        c[lag:] = a[:SAMPLES - lag]
        d[lag:] = b[:SAMPLES - lag]
        part_i += a * c + b * d
        part_q += b * c - a * d

    limit = 1 << (LAG_SUM_BITS - 1)
    result = []
    for part in (part_i, part_q):
        rounded = part + ((1 << (shift - 1)) if shift else 0)
        check(rounded.min() >= -limit and rounded.max() < limit, "lag sum leaves 18 bits")
        result.append(np.clip(rounded >> shift, -128, 127))
    return result[0], result[1]


def record_lag_products(samples, config):
    products_i = np.zeros((LAG_COUNT, SAMPLES), dtype=np.int64)
    products_q = np.zeros((LAG_COUNT, SAMPLES), dtype=np.int64)
    for k, lag in enumerate(config.lag_list):
        products_i[k], products_q[k] = lag_products(samples, lag, config.shift)
    return products_i, products_q


# BIN ENGINE

SAMPLE_INDEX = np.arange(SAMPLES, dtype=np.int64)


def table_index(frequency):
    phase = (SAMPLE_INDEX * frequency) & PHASE_MASK
    return phase >> (PHASE_BITS - TABLE_BITS)


def accumulate(products_i, products_q, frequency):
    """Accumulator pair of every lag for one bin, as two int64 arrays of LAG_COUNT."""
    index = table_index(frequency)
    cosine = COSINE[index]
    sine = SINE[index]
    rotated_i = products_i * cosine + products_q * sine
    rotated_q = products_q * cosine - products_i * sine

    limit = 1 << (ACCUMULATOR_BITS - 1)
    for rotated in (rotated_i, rotated_q):
        running = np.cumsum(rotated, axis=1)
        check(np.abs(rotated).max() <= ROTATED_BOUND, "rotated product beyond its bound")
        check(running.min() >= -limit and running.max() < limit, "28-bit accumulator overflow")
    return rotated_i.sum(axis=1), rotated_q.sum(axis=1)


# POWER UNIT

def bin_power(accumulator_i, accumulator_q, power_shift=POWER_SHIFT):
    rounded_i = round_shift(accumulator_i, power_shift)
    rounded_q = round_shift(accumulator_q, power_shift)
    return rounded_i * rounded_i + rounded_q * rounded_q


# SEARCH

@dataclass
class Phase:
    name: str
    frequencies: list
    records: list
    lag_powers: np.ndarray = None
    peak: int = 0

    @property
    def lag_sums(self):
        return self.lag_powers.sum(axis=1)

    @property
    def peak_frequency(self):
        return self.frequencies[self.peak]

    @property
    def peak_power(self):
        return int(self.lag_sums[self.peak])


@dataclass
class Search:
    config: Config
    phases: list = field(default_factory=list)
    passes: int = 0
    spectrum: np.ndarray = None

    @property
    def result_beats(self):
        coarse, first_zoom, second_zoom = self.phases
        lag_powers = [int(p) for p in second_zoom.lag_powers[second_zoom.peak]]
        beats = [
            second_zoom.peak_frequency
            | (coarse.peak << 24)
            | (first_zoom.peak << 32)
            | (second_zoom.peak << 36),
            second_zoom.peak_power,
            lag_powers[0] | (lag_powers[1] << 32),
            lag_powers[2] | (lag_powers[3] << 32),
        ]
        return [beat | (index << 62) for index, beat in enumerate(beats)]


def zoom_frequencies(centre, half_spacing, engines):
    return [(centre + (2 * j - engines + 1) * half_spacing) & PHASE_MASK for j in range(engines)]


def pick_peak(lag_sums):
    peak = 0
    for index, value in enumerate(lag_sums):
        if value > lag_sums[peak]:
            peak = index
    return peak


def run_phase(search, phase, base_address, records, products, power_shift):
    config = search.config
    engines = config.engines
    bin_count = len(phase.frequencies)
    passes_per_record = -(-bin_count // engines)
    words = search.spectrum

    for position, record in enumerate(phase.records):
        if record not in products:
            products[record] = record_lag_products(unpack_record(records[record]), config)
        products_i, products_q = products[record]

        for pass_index in range(passes_per_record):
            search.passes += 1
            for engine in range(engines):
                bin_index = pass_index * engines + engine
                if bin_index >= bin_count:
                    continue
                accumulator_i, accumulator_q = accumulate(products_i, products_q, phase.frequencies[bin_index])
                power = bin_power(accumulator_i, accumulator_q, power_shift)
                address = base_address + bin_index
                if position == 0:
                    words[address] = power
                else:
                    words[address] += power

    phase.lag_powers = words[base_address:base_address + bin_count].copy()
    if power_shift == POWER_SHIFT:
        check(phase.lag_powers.max() < (1 << 29), "lag power leaves 29 bits")
        check(phase.lag_sums.max() < (1 << 31), "lag-summed power leaves 31 bits")
    phase.peak = pick_peak([int(v) for v in phase.lag_sums])


def search(config, records, power_shift=POWER_SHIFT):
    """Run one search over records given as lists of 256 beats, in capture order."""
    counts = search_counts(config.bins, config.records_log2, config.engines)
    check(len(records) == counts["captures"], f"a search takes {counts['captures']} records, not {len(records)}")

    result = Search(config=config, spectrum=np.zeros((256, LAG_COUNT), dtype=np.int64))
    products = {}
    coarse_records, first_records, second_records = phase_records(config.records)

    coarse = Phase("coarse", [(config.f_start + b * config.f_step) & PHASE_MASK for b in range(config.bins)], coarse_records)
    run_phase(result, coarse, 0, records, products, power_shift)

    first = Phase("first zoom", zoom_frequencies(coarse.peak_frequency, config.f_step >> 3, config.engines), first_records)
    run_phase(result, first, FIRST_ZOOM_ADDRESS, records, products, power_shift)

    second = Phase("second zoom", zoom_frequencies(first.peak_frequency, config.f_step >> 5, config.engines), second_records)
    run_phase(result, second, SECOND_ZOOM_ADDRESS, records, products, power_shift)

    result.phases = [coarse, first, second]
    check(result.passes == counts["passes"], "pass count differs from the formula")
    return result
