import math

import numpy as np

POINTS = 256
STAGES = 4
TWIDDLE_SHIFT = 14
INVERSE_SHIFTS = (2, 1, 1, 1)
FORWARD_SHIFTS = (1, 1, 1, 1)
INGEST_WORDS = 228
SAMPLE_MIN = -(1 << 15)
SAMPLE_MAX = (1 << 15) - 1


def rnd(value, shift):
    """Round to nearest, ties towards positive infinity."""
    return (value + (1 << (shift - 1))) >> shift


def _round_away(value):
    magnitude = math.floor(abs(value) + 0.5)
    return magnitude if value >= 0 else -magnitude


def twiddle(k, sign):
    """W(k) for the forward (sign +1) or inverse (sign -1) transform."""
    angle = 2 * math.pi * k / POINTS
    return (_round_away((1 << TWIDDLE_SHIFT) * math.cos(angle)),
            -sign * _round_away((1 << TWIDDLE_SHIFT) * math.sin(angle)))


def _twiddle_table(sign):
    return np.array([twiddle(k, sign) for k in range(POINTS)], dtype=np.int64)


TWIDDLES = {+1: _twiddle_table(+1), -1: _twiddle_table(-1)}


def digit_reverse(address):
    address = np.asarray(address, dtype=np.int64)
    reversed_address = np.zeros_like(address)
    for digit in range(STAGES):
        reversed_address |= ((address >> (2 * digit)) & 3) << (2 * (STAGES - 1 - digit))
    return reversed_address


def _multiply(x, w):
    """Exact complex product of (n, 2) samples and (n, 2) twiddles."""
    return np.stack([x[:, 0] * w[:, 0] - x[:, 1] * w[:, 1],
                     x[:, 0] * w[:, 1] + x[:, 1] * w[:, 0]], axis=1)


def _butterfly(x, sign):
    a = x[0] + x[2]
    b = x[0] - x[2]
    c = x[1] + x[3]
    d = x[1] - x[3]
    jd = np.stack([-d[:, 1], d[:, 0]], axis=1)
    return [a + c, b - sign * jd, a - c, b + sign * jd]


def _groups(span):
    """Addresses of input i of every butterfly of a stage, and each offset j."""
    base = np.repeat(np.arange(0, POINTS, 4 * span), span)
    offset = np.tile(np.arange(span), POINTS // (4 * span))
    return [base + offset + i * span for i in range(4)], offset


def _store(bank, address, value, stage, peaks):
    if value.min() < SAMPLE_MIN or value.max() > SAMPLE_MAX:
        raise OverflowError(f"transform stage {stage} leaves 16 bits")
    if peaks is not None:
        peaks[stage] = max(peaks[stage], int(np.abs(value).max()))
    bank[address] = value


def inverse(ingest, peaks=None):
    """Decimation in frequency, natural order in, digit-reversed order out."""
    bank = np.array(ingest, dtype=np.int64)
    bank[INGEST_WORDS:] = 0
    for stage in range(STAGES):
        addresses, offset = _groups(4 ** (STAGES - 1 - stage))
        outputs = _butterfly([bank[a] for a in addresses], -1)
        for i in range(4):
            w = TWIDDLES[-1][(i * offset * 4 ** stage) % POINTS]
            value = rnd(_multiply(outputs[i], w), TWIDDLE_SHIFT + INVERSE_SHIFTS[stage])
            _store(bank, addresses[i], value, stage, peaks)
    return bank


def forward(first_reads, peaks=None):
    """Decimation in time, digit-reversed order in, natural order out.

    first_reads holds what the first stage reads at each address, with the
    window already applied.
    """
    bank = np.array(first_reads, dtype=np.int64)
    for stage in range(STAGES):
        addresses, offset = _groups(4 ** stage)
        inputs = []
        for i in range(4):
            w = TWIDDLES[+1][(i * offset * 4 ** (STAGES - 1 - stage)) % POINTS]
            inputs.append(rnd(_multiply(bank[addresses[i]], w), TWIDDLE_SHIFT))
        outputs = _butterfly(inputs, +1)
        for i in range(4):
            value = rnd(outputs[i], FORWARD_SHIFTS[stage])
            _store(bank, addresses[i], value, STAGES + stage, peaks)
    return bank
