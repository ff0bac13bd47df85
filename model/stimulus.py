import numpy as np

TONES = 512
RMS_LEVEL = 32.0
CHUNK = 4096


def noise_tones(band, seed, count=TONES):
    rng = np.random.default_rng(seed)
    frequencies = rng.uniform(band[0], band[1], count)
    phases = rng.uniform(0, 2 * np.pi, count)
    return frequencies, phases


def sample(tones, sample_rate, delays, length, level=RMS_LEVEL):
    frequencies, phases = tones
    amplitude = level * np.sqrt(2.0 / len(frequencies))

    # For whole n the folded frequency turns the phase as far as the analog one.
    # A delay may hold any fraction of a sample, so it turns the phase by the
    # analog frequency.
    folded = np.angle(np.exp(2j * np.pi * frequencies / sample_rate))
    shifts = np.exp(1j * (phases[None, :] - 2 * np.pi * np.outer(delays, frequencies) / sample_rate))

    channels = np.empty((len(delays), length), dtype=np.int64)
    for first in range(0, length, CHUNK):
        n = np.arange(first, min(first + CHUNK, length))
        waves = np.exp(1j * np.outer(n, folded))
        values = amplitude * (waves @ shifts.T).real
        channels[:, first:first + len(n)] = np.clip(np.floor(values.T + 0.5), -128, 127)
    return channels
