import math

import numpy as np

POINTS = 256
BAND = 228
WORD_MASK = 0xFFFF


def rnd(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def round_away(value):
    magnitude = math.floor(abs(value) + 0.5)
    return magnitude if value >= 0 else -magnitude


def twiddle(k, sign):
    angle = 2 * math.pi * k / POINTS
    return (round_away(16384 * math.cos(angle)),
            -sign * round_away(16384 * math.sin(angle)))


def digit_reverse(address):
    return sum(((address >> (2 * d)) & 3) << (2 * (3 - d)) for d in range(4))


def wrap16(value):
    return ((value + 32768) & WORD_MASK) - 32768


def multiply(x, w):
    return (x[0] * w[0] - x[1] * w[1], x[0] * w[1] + x[1] * w[0])


def butterfly(x, sign):
    a = (x[0][0] + x[2][0], x[0][1] + x[2][1])
    b = (x[0][0] - x[2][0], x[0][1] - x[2][1])
    c = (x[1][0] + x[3][0], x[1][1] + x[3][1])
    d = (x[1][0] - x[3][0], x[1][1] - x[3][1])
    jd = (-d[1], d[0])
    return [(a[0] + c[0], a[1] + c[1]),
            (b[0] - sign * jd[0], b[1] - sign * jd[1]),
            (a[0] - c[0], a[1] - c[1]),
            (b[0] + sign * jd[0], b[1] + sign * jd[1])]


def butterflies(span):
    for base in range(0, POINTS, 4 * span):
        for j in range(span):
            yield j, [base + j + i * span for i in range(4)]


def inverse(source):
    """Stage outputs are stored as their low 16 bits."""
    bank = [source[a] if a < BAND else (0, 0) for a in range(POINTS)]
    for stage, shift in enumerate((2, 1, 1, 1)):
        for j, addresses in butterflies(4 ** (3 - stage)):
            y = butterfly([bank[a] for a in addresses], -1)
            for i, a in enumerate(addresses):
                p = multiply(y[i], twiddle(i * j * 4 ** stage, -1))
                bank[a] = (wrap16(rnd(p[0], 14 + shift)), wrap16(rnd(p[1], 14 + shift)))
    return bank


def window_reads(source, odd_port, pre, post):
    reads = []
    for a in range(POINTS):
        n = digit_reverse(a)
        keep = n < post or n >= POINTS - pre
        reads.append(source[a ^ 2 if odd_port else a] if keep else (0, 0))
    return reads


def forward(source, odd_port, pre, post):
    bank = window_reads(source, odd_port, pre, post)
    for stage in range(4):
        for j, addresses in butterflies(4 ** stage):
            x = []
            for i, a in enumerate(addresses):
                p = multiply(bank[a], twiddle(i * j * 4 ** (3 - stage), +1))
                x.append((rnd(p[0], 14), rnd(p[1], 14)))
            y = butterfly(x, +1)
            for i, a in enumerate(addresses):
                bank[a] = (wrap16(rnd(y[i][0], 1)), wrap16(rnd(y[i][1], 1)))
    return bank


def despread(tone_i, tone_q, a, b):
    return (a * tone_i + b * tone_q, a * tone_q - b * tone_i)


def to_word(sample):
    return ((sample[0] & WORD_MASK) << 16) | (sample[1] & WORD_MASK)


def from_word(word):
    return (wrap16(word >> 16), wrap16(word))


def assert_close(got, ideal):
    # ties round up, so the bias of the exact butterflies piles up in a few outputs
    error = np.abs(got - ideal)
    assert np.sqrt(np.mean(error ** 2)) < 1.5 and error.max() < 8, error.max()


def self_check():
    rng = np.random.default_rng(1)
    ingest = [tuple(int(v) for v in rng.integers(-4096, 4096, 2)) for _ in range(POINTS)]
    x = np.array([complex(*s) for s in ingest[:BAND]] + [0] * (POINTS - BAND))
    delay = inverse(ingest)
    ideal = np.fft.ifft(x) * POINTS / 32
    got = np.array([complex(*delay[digit_reverse(n)]) for n in range(POINTS)])
    assert_close(got, ideal)
    for odd_port in (0, 1):
        pre, post = 40, 88
        spectrum = forward(delay, odd_port, pre, post)
        shifted = np.roll(got, -128) if odd_port else got
        kept = np.array([v if (n < post or n >= POINTS - pre) else 0 for n, v in enumerate(shifted)])
        ideal_spectrum = np.fft.fft(kept) / 16
        assert_close(np.array([complex(*s) for s in spectrum]), ideal_spectrum)


if __name__ == "__main__":
    self_check()
    print("golden agrees with numpy")
