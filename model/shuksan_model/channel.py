import numpy as np

from .ingest import COMB_TONES, TONES, TONE_BITS, reference_signs, tone_word

ANTENNAS = 4
PORTS = 4
SUBCARRIER_SPACING_HZ = 30e3

# profile taps on the 4096-point grid of 30 kHz spacing
TAP_SPACING_NS = 1e9 / (4096 * SUBCARRIER_SPACING_HZ)
PROFILE_LENGTH_SPREADS = 6.0
PROFILE_MAX_NS = 7000.0


def reference(bits):
    a, b = reference_signs(bits)
    return (a + 1j * b) / np.sqrt(2.0)


def cover(port):
    """Frequency cover code of a port on its comb tones, +1 +1 or +1 -1."""
    m = np.arange(COMB_TONES)
    return np.where((port & 1) & (m & 1), -1.0, 1.0)


def exponential_profile(spread_ns):
    """Tap delays and powers of an exponential profile with this rms spread."""
    length = min(PROFILE_LENGTH_SPREADS * spread_ns, PROFILE_MAX_NS)
    delays = np.arange(0.0, length + TAP_SPACING_NS, TAP_SPACING_NS)

    # solve for the decay constant that gives the rms spread on this grid
    low, high = 1e-3, 10.0 * spread_ns
    for _ in range(100):
        decay = 0.5 * (low + high)
        powers = np.exp(-delays / decay)
        powers /= powers.sum()
        mean = np.sum(powers * delays)
        rms = np.sqrt(np.sum(powers * delays ** 2) - mean ** 2)
        if rms < spread_ns:
            low = decay
        else:
            high = decay
    return delays, powers


def channel(rng, spread_ns, offset_ns=0.0):
    """Frequency response of every antenna and port, shape (4, 4, 456).

    Each link has independent Rayleigh taps and unit mean power. A timing
    offset moves every tap, negative offsets landing ahead of delay 0.
    """
    delays, powers = exponential_profile(spread_ns)
    delays = delays + offset_ns
    shape = (ANTENNAS, PORTS, delays.size)
    gains = (rng.standard_normal(shape) + 1j * rng.standard_normal(shape)) * np.sqrt(powers / 2.0)
    k = np.arange(TONES)
    phase = np.exp(-2j * np.pi * SUBCARRIER_SPACING_HZ * 1e-9 * np.outer(delays, k))
    return np.einsum("apl,lk->apk", gains, phase)


def received(response, bits, port_enable, amplitude, snr_db, rng):
    """Tones of every antenna, complex, before quantization.

    Only enabled ports transmit. The SNR is that of one port's mean power
    against the noise of one tone.
    """
    r = reference(bits)
    y = np.zeros((ANTENNAS, TONES), dtype=complex)
    for port in range(PORTS):
        if not (port_enable >> port) & 1:
            continue
        comb = port // 2
        k = np.arange(comb, TONES, 2)
        y[:, k] += response[:, port, k] * (cover(port) * r)
    noise = amplitude * 10.0 ** (-snr_db / 20.0) / np.sqrt(2.0)
    y = amplitude * y + noise * (rng.standard_normal(y.shape) + 1j * rng.standard_normal(y.shape))
    return y


def quantize(y):
    """12-bit tone words, clipped at full scale, and the count of clipped parts."""
    full = 1 << (TONE_BITS - 1)
    i = np.floor(y.real + 0.5)
    q = np.floor(y.imag + 0.5)
    clipped = int(np.sum((i < -full) | (i > full - 1)) + np.sum((q < -full) | (q > full - 1)))
    i = np.clip(i, -full, full - 1).astype(np.int64)
    q = np.clip(q, -full, full - 1).astype(np.int64)
    return tone_word(i, q), clipped
