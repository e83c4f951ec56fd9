# Dual-polarized link with two antennas

import numpy as np


def qam_levels(qam):
    step = 1 << (8 - qam)
    return np.arange(-(512 - step), 512, 2 * step)


def random_symbols(rng, count, qam):
    levels = qam_levels(qam)
    return levels[rng.integers(0, len(levels), count)] + 1j * levels[rng.integers(0, len(levels), count)]


def raised_cosine(time, rolloff):
    time = np.asarray(time, dtype=float)
    denominator = 1.0 - (2.0 * rolloff * time) ** 2
    singular = np.abs(denominator) < 1e-9
    safe = np.where(singular, 1.0, denominator)
    value = np.sinc(time) * np.cos(np.pi * rolloff * time) / safe
    limit = np.pi / 4.0 * np.sinc(1.0 / (2.0 * rolloff))
    return np.where(singular, limit, value)


class Path:
    """One ray of the response from a transmit polarization to one receiver input."""

    def __init__(self, gain, delay):
        self.gain = complex(gain)
        self.delay = float(delay)


class Link:
    """Paths from the two transmit polarizations (0 = H, 1 = V) to the four inputs."""

    def __init__(self, rolloff=0.25, span=5):
        self.rolloff = rolloff
        self.span = span
        self.paths = {(i, p): [] for i in range(4) for p in range(2)}

    def add(self, lane_input, polarization, gain, delay):
        self.paths[(lane_input, polarization)].append(Path(gain, delay))

    def receive(self, symbols, drift=None, noise=0.0, rng=None):
        """Sample stream of the four inputs at two samples per symbol, before quantization.

        symbols is a (2, K) array of complex symbols. drift, if given, is a (4, 2K) array of extra
        delay in samples, applied to every path of an input at each sample time.
        """
        count = symbols.shape[1]
        index = np.arange(2 * count)
        received = np.zeros((4, 2 * count), dtype=complex)
        for (lane_input, polarization), paths in self.paths.items():
            extra = np.zeros(2 * count) if drift is None else drift[lane_input]
            for path in paths:
                centre = (path.delay + extra) / 2.0
                for lag in range(-self.span - 4, self.span + 5):
                    symbol = index // 2 - lag
                    valid = (symbol >= 0) & (symbol < count)
                    time = (index % 2) / 2.0 + lag - centre
                    pulse = np.where(np.abs(time) <= self.span, raised_cosine(time, self.rolloff), 0.0)
                    value = np.where(valid, symbols[polarization, np.clip(symbol, 0, count - 1)], 0)
                    received[lane_input] += path.gain * pulse * value
        if noise > 0.0:
            received += noise * (rng.standard_normal(received.shape)
                                 + 1j * rng.standard_normal(received.shape)) / np.sqrt(2.0)
        return received


def quantize(received):
    """Round half up to 10-bit I and Q and saturate; returns a list per input of (I, Q) tuples."""
    parts = [np.clip(np.floor(part + 0.5), -512, 511).astype(int)
             for part in (received.real, received.imag)]
    return [list(zip(parts[0][i].tolist(), parts[1][i].tolist())) for i in range(received.shape[0])]
