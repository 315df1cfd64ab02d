import numpy as np

TONES = 456
COMB_TONES = 228
BANK_WORDS = 256
TONE_BITS = 12


def tone_word(i, q):
    mask = (1 << TONE_BITS) - 1
    return ((np.asarray(i, dtype=np.int64) & mask) << TONE_BITS) | (np.asarray(q, dtype=np.int64) & mask)


def _sign_extend(value, bits):
    value = np.asarray(value, dtype=np.int64) & ((1 << bits) - 1)
    return np.where(value >= 1 << (bits - 1), value - (1 << bits), value)


def tone_iq(word):
    word = np.asarray(word, dtype=np.int64)
    return _sign_extend(word >> TONE_BITS, TONE_BITS), _sign_extend(word, TONE_BITS)


def reference_signs(bits):
    """a(m) and b(m) of the QPSK reference, shared by both combs."""
    bits = np.asarray(bits, dtype=np.int64)
    return 1 - 2 * bits[0:2 * COMB_TONES:2], 1 - 2 * bits[1:2 * COMB_TONES:2]


def despread(words, bits):
    """Ingest buffers I0 and I1 of one antenna, shape (2, 256, 2), I and Q last.

    The result spans -4096 to 4096, so I = Q = -2048 with a = b = -1 needs
    one bit more than the 13 bits that a magnitude of 2^12 suggests.
    """
    i, q = tone_iq(words)
    a, b = reference_signs(bits)
    m = np.arange(TONES) // 2
    banks = np.zeros((2, BANK_WORDS, 2), dtype=np.int64)
    for comb in range(2):
        k = np.arange(comb, TONES, 2)
        banks[comb, m[k], 0] = a[m[k]] * i[k] + b[m[k]] * q[k]
        banks[comb, m[k], 1] = a[m[k]] * q[k] - b[m[k]] * i[k]
    return banks
