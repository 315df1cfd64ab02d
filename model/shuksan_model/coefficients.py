import math

import numpy as np

from .interp import COEFFICIENT_SHIFT, COMB_TONES, leading_taps

TABLE_WORDS = 256
CLASSES = 4
CLASS_WORDS = 32
COEFFICIENTS_PER_WORD = 4
COMB_SPACING_HZ = 60e3

# rms delay spread that each class is designed for
CLASS_DELAY_SPREAD_NS = (30.0, 100.0, 300.0, 1000.0)

# table 0 serves high SNR, table 1 low SNR with stronger smoothing
TABLE_DESIGN_SNR_DB = (20.0, 5.0)


def set_word(cls, phase, pos):
    return CLASS_WORDS * cls + 2 * (8 * phase + pos)


def correlation(offset, spread_ns):
    """Real part of the correlation of two tones offset comb tones apart.

    An exponential power delay profile gives 1 / (1 + j 2 pi f tau). The
    coefficients are real, so only the real part enters the design.
    """
    x = 2 * math.pi * COMB_SPACING_HZ * np.asarray(offset, dtype=float) * spread_ns * 1e-9
    return 1.0 / (1.0 + x * x)


def _anchor(pos, taps):
    """A comb-0 index m that uses position pos."""
    h0 = leading_taps(taps)
    if pos == 0:
        return COMB_TONES // 2
    if pos <= h0:
        return pos - 1
    return COMB_TONES - 1 - (taps - 1 - pos)


def design_set(taps, phase, pos, spread_ns, snr_db):
    """Wiener coefficients in floating point, zero on taps outside the band."""
    m = _anchor(pos, taps)
    index = m - leading_taps(taps) + np.arange(taps)
    inside = (index >= 0) & (index < COMB_TONES)
    used = index[inside]
    target = m + 0.5 * phase
    noise = 10.0 ** (-snr_db / 10.0)
    r_xx = correlation(used[:, None] - used[None, :], spread_ns) + noise * np.eye(used.size)
    r_xh = correlation(used - target, spread_ns)
    g = np.zeros(taps)
    g[inside] = np.linalg.solve(r_xx, r_xh)
    return g


def quantize(g):
    scaled = np.asarray(g) * (1 << COEFFICIENT_SHIFT)
    q = np.sign(scaled) * np.floor(np.abs(scaled) + 0.5)
    if q.min() < -(1 << 15) or q.max() > (1 << 15) - 1:
        raise OverflowError("coefficient leaves 16 bits")
    return q.astype(np.int64)


def design_table(taps, snr_db):
    """256 coefficient words for the four classes, unused words zero."""
    words = [0] * TABLE_WORDS
    for cls in range(CLASSES):
        for phase in range(2):
            for pos in range(taps):
                g = quantize(design_set(taps, phase, pos, CLASS_DELAY_SPREAD_NS[cls], snr_db))
                base = set_word(cls, phase, pos)
                for j, value in enumerate(g):
                    word = base + j // COEFFICIENTS_PER_WORD
                    shift = 16 * (j % COEFFICIENTS_PER_WORD)
                    words[word] |= (int(value) & 0xFFFF) << shift
    return words


def design_tables(taps):
    return [design_table(taps, snr_db) for snr_db in TABLE_DESIGN_SNR_DB]


def coefficient_sets(words, cls, taps):
    """All 2 TAPS sets of one class, indexed [phase][pos][j]."""
    sets = np.zeros((2, taps, taps), dtype=np.int64)
    for phase in range(2):
        for pos in range(taps):
            base = set_word(cls, phase, pos)
            for j in range(taps):
                word = words[base + j // COEFFICIENTS_PER_WORD]
                value = (word >> (16 * (j % COEFFICIENTS_PER_WORD))) & 0xFFFF
                sets[phase, pos, j] = value - (1 << 16) if value >= 1 << 15 else value
    return sets
