import numpy as np

from dtc_model import IMPULSE, pack_entry

ENTRIES = 64
ONE = 256
TAP_OFFSETS = np.array([2, 1, 0, -1, -2, -3])
GRID_POINTS = 256
STOP_WEIGHT = 0.03


def nyquist_zone(frequency, sample_rate):
    return int(frequency // (sample_rate / 2)) + 1


def fractional_taps(fraction, sample_rate, band):
    # A component at analog frequency F appears at 2 pi F / fs folded into the
    # first zone, and a delay of t samples turns its phase by 2 pi F t / fs. The
    # fit targets that phase at the folded frequency, which gives the zone's
    # phase term and, in an even zone, the inverted spectrum.
    analog = np.linspace(band[0], band[1], GRID_POINTS)
    folded = np.angle(np.exp(2j * np.pi * analog / sample_rate))
    wanted = np.exp(-2j * np.pi * analog * fraction / sample_rate)
    basis = np.exp(1j * np.outer(folded, TAP_OFFSETS))

    # Outside the band the response is pulled weakly towards zero, so that the
    # taps stay small and quantization noise is not amplified.
    stop = np.linspace(0, np.pi, GRID_POINTS)
    stop = stop[np.all(np.abs(stop[:, None] - np.abs(folded)[None, :]) > 0.1, axis=1)]
    stop_basis = STOP_WEIGHT * np.exp(1j * np.outer(stop, TAP_OFFSETS))

    matrix = np.vstack([basis, stop_basis])
    target = np.concatenate([wanted, np.zeros(len(stop))])
    stacked = np.vstack([matrix.real, matrix.imag])
    goal = np.concatenate([target.real, target.imag])
    taps, *_ = np.linalg.lstsq(stacked, goal, rcond=None)
    return taps


def quantize(taps):
    return tuple(int(value) for value in np.clip(np.round(taps * ONE), -512, 511))


def table(sample_rate, band):
    entries = [IMPULSE]
    for fraction in range(1, ENTRIES):
        entries.append(quantize(fractional_taps(fraction / ENTRIES, sample_rate, band)))
    return [pack_entry(taps) for taps in entries]


def response(taps, sample_rate, frequencies):
    folded = 2 * np.pi * np.asarray(frequencies) / sample_rate
    return np.exp(1j * np.outer(folded, TAP_OFFSETS)) @ (np.asarray(taps) / ONE)
