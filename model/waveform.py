import numpy as np

from sre_model import PHASE_BITS, SAMPLES

# Symbols beyond the record that still reach it through the pulse tails
PULSE_SPAN = 12


def word_to_rate(word):
    return word / float(1 << PHASE_BITS)


def raised_cosine(time, rolloff):
    pulse = np.sinc(time)
    denominator = 1.0 - (2.0 * rolloff * time) ** 2
    singular = np.abs(denominator) < 1e-9
    safe = np.where(singular, 1.0, denominator)
    shaped = pulse * np.cos(np.pi * rolloff * time) / safe
    return np.where(singular, np.pi / 4.0 * np.sinc(1.0 / (2.0 * rolloff)), shaped)


def disperse(signal, dispersion):
    """Quadratic spectral phase, dispersion in samples of group delay per cycle/sample."""
    if dispersion == 0.0:
        return signal
    frequency = np.fft.fftfreq(signal.shape[-1])
    return np.fft.ifft(np.fft.fft(signal, axis=-1) * np.exp(1j * np.pi * dispersion * frequency ** 2), axis=-1)


def shaped_qpsk(rng, symbol_rate, rolloff=0.25, dispersion=0.0):
    """Two polarizations of QPSK with raised-cosine pulses, symbol_rate in cycles per sample."""
    symbol_period = 1.0 / symbol_rate
    padding = int(np.ceil(abs(dispersion) * 0.5)) + 64
    time = np.arange(-padding, SAMPLES + padding, dtype=np.float64)
    first = int(np.floor(time[0] * symbol_rate)) - PULSE_SPAN
    last = int(np.ceil(time[-1] * symbol_rate)) + PULSE_SPAN
    offset = rng.uniform(0.0, symbol_period)
    symbol_times = np.arange(first, last + 1) * symbol_period + offset

    polarizations = []
    for _ in range(2):
        symbols = (rng.choice([-1.0, 1.0], symbol_times.size) + 1j * rng.choice([-1.0, 1.0], symbol_times.size)) / np.sqrt(2.0)
        pulses = raised_cosine((time[:, None] - symbol_times[None, :]) / symbol_period, rolloff)
        polarizations.append((pulses * symbols[None, :]).sum(axis=1))
    signal = np.array(polarizations)

    # Random polarization rotation
    angle = rng.uniform(0.0, np.pi)
    phase = np.exp(1j * rng.uniform(0.0, 2.0 * np.pi))
    mixing = np.array([[np.cos(angle), -np.sin(angle) * phase], [np.sin(angle) * np.conj(phase), np.cos(angle)]])
    signal = np.array([mixing[0, 0] * signal[0] + mixing[0, 1] * signal[1],
                       mixing[1, 0] * signal[0] + mixing[1, 1] * signal[1]])

    signal = disperse(signal, dispersion)
    return signal[:, padding:padding + SAMPLES]


def tone_pair(rng, spacing, base=0.05):
    """Two tones spacing cycles/sample apart in each polarization, so the lag products carry a clean line there."""
    n = np.arange(SAMPLES)
    signal = np.zeros((2, SAMPLES), dtype=np.complex128)

    # Both polarizations share the phase between their tones, as they share a symbol clock, so their lines add
    difference = rng.uniform(0.0, 2.0 * np.pi)
    for polarization in range(2):
        phase = rng.uniform(0.0, 2.0 * np.pi)
        signal[polarization] = (np.exp(1j * (2 * np.pi * base * n + phase))
                                + np.exp(1j * (2 * np.pi * (base + spacing) * n + phase + difference)))
    return signal


def quantize(rng, signal, level, snr_db):
    """Scale to an rms of level per part, add white noise at snr_db and round to 8 bits."""
    signal = signal / np.sqrt(np.mean(np.abs(signal) ** 2) / 2.0)
    noise_rms = 10.0 ** (-snr_db / 20.0)
    noise = rng.normal(0.0, noise_rms, signal.shape) + 1j * rng.normal(0.0, noise_rms, signal.shape)
    total = (signal + noise) * level / np.sqrt(1.0 + noise_rms ** 2)
    samples = np.zeros((2, 2, SAMPLES), dtype=np.int64)
    samples[:, 0] = np.clip(np.round(total.real), -128, 127)
    samples[:, 1] = np.clip(np.round(total.imag), -128, 127)
    return samples
