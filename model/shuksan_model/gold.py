import numpy as np

SEQUENCE_START = 1600
BITS_PER_CRB = 12
REGISTER_BITS = 31

# characteristic polynomials, bit i is the coefficient of x^i
P1 = (1 << 31) | (1 << 3) | 1
P2 = (1 << 31) | (1 << 3) | (1 << 2) | (1 << 1) | 1

# recurrence taps: x(n + 31) is the xor of x(n + t)
X1_TAPS = (0, 3)
X2_TAPS = (0, 1, 2, 3)
X1_START = 1


def c_init(slot, symbol, n_id, n_scid):
    return ((1 << 17) * (14 * slot + symbol + 1) * (2 * n_id + 1)
            + 2 * n_id + n_scid) % (1 << 31)


def sequence_start(crb_offset):
    return SEQUENCE_START + BITS_PER_CRB * crb_offset


def _parity(value):
    return bin(value).count("1") & 1


def _multiply_mod(a, b, poly):
    product = 0
    while b:
        if b & 1:
            product ^= a
        b >>= 1
        a <<= 1
        if a >> REGISTER_BITS:
            a ^= poly
    return product


def power_mod(n, poly):
    """x^n mod poly over GF(2), by square-and-multiply from the top bit of n."""
    result = 1
    for bit in reversed(range(max(n.bit_length(), 1))):
        result = _multiply_mod(result, result, poly)
        if (n >> bit) & 1:
            result = _multiply_mod(result, 1 << 1, poly)
    return result


def _extend(state, taps, count):
    bits = [(state >> i) & 1 for i in range(REGISTER_BITS)]
    while len(bits) < count:
        n = len(bits) - REGISTER_BITS
        feedback = 0
        for t in taps:
            feedback ^= bits[n + t]
        bits.append(feedback)
    value = 0
    for i, bit in enumerate(bits):
        value |= bit << i
    return value


def _jump(state, taps, poly, n):
    # x(n + i) is the parity of r and x(i) to x(i + 30), with r = x^n mod p
    remainder = power_mod(n, poly)
    history = _extend(state, taps, 2 * REGISTER_BITS - 1)
    mask = (1 << REGISTER_BITS) - 1
    jumped = 0
    for i in range(REGISTER_BITS):
        jumped |= _parity(remainder & (history >> i) & mask) << i
    return jumped


def gold_start(cinit, crb_offset):
    """Both registers at the first reference bit, bit i holding x(N + i)."""
    n = sequence_start(crb_offset)
    x1 = _jump(X1_START, X1_TAPS, P1, n)
    x2 = _jump(cinit, X2_TAPS, P2, n)
    return x1, x2


def _step(state, taps):
    feedback = 0
    for t in taps:
        feedback ^= (state >> t) & 1
    return (state >> 1) | (feedback << (REGISTER_BITS - 1))


def gold_bits(cinit, crb_offset, count):
    x1, x2 = gold_start(cinit, crb_offset)
    bits = np.zeros(count, dtype=np.int64)
    for j in range(count):
        bits[j] = (x1 ^ x2) & 1
        x1 = _step(x1, X1_TAPS)
        x2 = _step(x2, X2_TAPS)
    return bits
