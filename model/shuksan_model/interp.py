import numpy as np

from .fft import SAMPLE_MAX, SAMPLE_MIN, rnd

COMB_TONES = 228
COEFFICIENT_SHIFT = 14
MIN_TAPS = 4
MAX_TAPS = 8


def leading_taps(taps):
    """h0, the taps ahead of the tone's own position."""
    return taps // 2 - 1


def position(m, taps):
    """Coefficient position of comb-0 index m: 0 inside, else the edge set."""
    h0 = leading_taps(taps)
    if m < h0:
        return 1 + m
    if m > COMB_TONES - 1 - (taps - 1 - h0):
        return taps - 1 - (COMB_TONES - 1 - m)
    return 0


def sat16(value):
    return np.clip(value, SAMPLE_MIN, SAMPLE_MAX)


def interpolate(x, comb, sets, taps):
    """Estimates of subcarriers 2m and 2m + 1, shape (228, 2, 2), I and Q last.

    x holds X(0) to X(227) with I and Q last; sets[phase][pos] holds the
    coefficients j = 0 to taps - 1.
    """
    if not MIN_TAPS <= taps <= MAX_TAPS or taps % 2:
        raise ValueError(f"TAPS {taps} outside 4, 6, 8")
    x = np.asarray(x, dtype=np.int64)
    sets = np.asarray(sets, dtype=np.int64)
    h0 = leading_taps(taps)
    m = np.arange(COMB_TONES)
    j = np.arange(taps)

    # comb 1 runs mirrored, so both combs share one set of edge coefficients
    if comb == 0:
        index = m[:, None] - h0 + j[None, :]
        pos = np.array([position(k, taps) for k in m])
    else:
        index = m[:, None] + h0 - j[None, :]
        pos = np.array([position(COMB_TONES - 1 - k, taps) for k in m])
    inside = (index >= 0) & (index < COMB_TONES)
    samples = np.where(inside[:, :, None], x[np.clip(index, 0, COMB_TONES - 1)], 0)

    estimates = np.zeros((COMB_TONES, 2, 2), dtype=np.int64)
    for phase in range(2):
        g = sets[phase, pos][:, :taps]
        z = np.einsum("mj,mjc->mc", g, samples)
        subcarrier = phase ^ comb
        estimates[:, subcarrier] = sat16(rnd(z, COEFFICIENT_SHIFT))
    return estimates


def pack(estimates):
    """64-bit est_data words: subcarrier 2m in bits 31:0, I above Q."""
    halves = np.asarray(estimates, dtype=np.int64) & 0xFFFF
    low = (halves[..., 0, 0] << 16) | halves[..., 0, 1]
    high = (halves[..., 1, 0] << 16) | halves[..., 1, 1]
    return [(int(h) << 32) | int(l) for h, l in zip(high.ravel(), low.ravel())]


def unpack(word):
    """One est_data word back to ((I, Q) of 2m, (I, Q) of 2m + 1)."""
    fields = [(word >> shift) & 0xFFFF for shift in (16, 0, 48, 32)]
    fields = [f - (1 << 16) if f >= 1 << 15 else f for f in fields]
    return (fields[0], fields[1]), (fields[2], fields[3])
