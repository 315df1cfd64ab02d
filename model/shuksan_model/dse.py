"""Delay-spread estimator, bit-exact with ce_dse.

Products use the approximate multiplier of "Design of Low-Power Approximate
Logarithmic Multipliers with Improved Accuracy", section 3, Algorithm 1,
with an exact final adder.
"""

import numpy as np

LANES = 4
POINTS = 256

# taps whose larger component magnitude is below this are ignored
TAP_FLOOR = 16

# mantissa widths: tap components, lane products, decision operands
COMPONENT_BITS = 5
LANE_BITS = 6
DELAY_BITS = 7
DECISION_BITS = 8

# accumulator grids (weight of the LSB) and widths
GRID = (8, 14, 20)
ACCUMULATOR_BITS = (26, 28, 28)

# THRESHOLDn counts 2^-THRESHOLD_FRACTION square taps
THRESHOLD_FRACTION = 6

# 2^SCALE turns A2 / A0 and (A1 / A0)^2 into THRESHOLDn units
SCALE = THRESHOLD_FRACTION + GRID[2] - GRID[0]

# the decision compares products at 2^-FRAME_SHIFT of the A0 square; a
# product moves at most FRAME_HEADROOM bits up, since A1 < 8 A0 and A2 < 16 A0
FRAME_SHIFT = 2 * DECISION_BITS - 2
FRAME_HEADROOM = 10


def logmul(a, b, width):
    """Approximate product of two width-bit unsigned integers (Algorithm 1).

    The zero flags of the priority encoders clear the product when an
    operand is zero, and clear the 2^(m1+m2+1) term when q1 or q2 is zero,
    where the approximated q1 q2 is zero exactly.
    """
    a = int(a)
    b = int(b)
    if not (0 <= a < 1 << width and 0 <= b < 1 << width):
        raise ValueError(f"operands {a}, {b} leave {width} bits")
    if a == 0 or b == 0:
        return 0
    k1 = a.bit_length() - 1
    k2 = b.bit_length() - 1
    q1 = a ^ (1 << k1)
    q2 = b ^ (1 << k2)
    term1 = q2 << k1
    term2 = q1 << k2
    term3 = (1 << k1) << k2
    if q1 and q2:
        m1 = q1.bit_length() - 1
        term3 |= (1 << (q2.bit_length() - 1)) << m1 << 1
    return term1 + term2 + term3


def window_delay(comb, index, port_enable, pre, post):
    """Delay of a tap in the window of an enabled port of its comb, else None.

    Port 2c lies at delay index 0 and port 2c + 1 at 128. The windows of
    the two ports cannot overlap while pre + post <= 128. If they do, the
    even port takes the tap.
    """
    for half in range(2):
        if not (port_enable >> (2 * comb + half)) & 1:
            continue
        offset = index ^ (half << 7)
        if offset < post or 255 - offset < pre:
            return offset - 256 if offset >= 128 else offset
    return None


def magnitude(x):
    """Ones' complement magnitude of a 16-bit sample, 15 bits."""
    x = int(x)
    return x if x >= 0 else -x - 1


def _normalize(value, lead):
    """Mantissa with its leading one at bit lead, and its exponent."""
    shift = value.bit_length() - 1 - lead
    mantissa = value >> shift if shift >= 0 else value << -shift
    return mantissa, shift


def _on_grid(mantissa, exponent, grid):
    """floor(mantissa 2^(exponent - grid))."""
    if exponent >= grid:
        return mantissa << (exponent - grid)
    return mantissa >> (grid - exponent)


def tap_terms(i, q, delay):
    """Contributions (C0, C1, C2) of one counted tap to the accumulators."""
    a = magnitude(i)
    b = magnitude(q)
    either = a | b
    if either < TAP_FLOOR:
        return 0, 0, 0

    # common exponent of the two components
    shift = either.bit_length() - COMPONENT_BITS
    a >>= shift
    b >>= shift
    power = logmul(a, a, COMPONENT_BITS) + logmul(b, b, COMPONENT_BITS)
    mantissa0, exponent0 = _normalize(power, LANE_BITS - 1)
    exponent0 += 2 * shift
    c0 = _on_grid(mantissa0, exponent0, GRID[0])
    if delay == 0:
        return c0, 0, 0

    distance = abs(delay)
    delay_mantissa, delay_exponent = _normalize(distance, DELAY_BITS - 1)

    # power times delay, then times delay again
    product1 = logmul(mantissa0, delay_mantissa, DELAY_BITS)
    mantissa1, exponent1 = _normalize(product1, LANE_BITS - 1)
    exponent1 += exponent0 + delay_exponent
    product2 = logmul(mantissa1, delay_mantissa, DELAY_BITS)
    mantissa2, exponent2 = _normalize(product2, LANE_BITS - 1)
    exponent2 += exponent1 + delay_exponent

    c1 = _on_grid(mantissa1, exponent1, GRID[1])
    c2 = _on_grid(mantissa2, exponent2, GRID[2])
    return c0, -c1 if delay < 0 else c1, c2


def _wrap(value, bits, signed):
    value &= (1 << bits) - 1
    if signed and value >> (bits - 1):
        value -= 1 << bits
    return value


def dse_moments(cir, port_enable, pre, post):
    """Accumulators A0, A1 (signed) and A2 after all taps of one symbol.

    cir has shape (4 antennas, 2 combs, 256 delay indices, 2) and holds the
    16-bit I and Q of each tap in natural delay order.
    """
    cir = np.asarray(cir)
    if cir.shape != (LANES, 2, POINTS, 2):
        raise ValueError(f"impulse responses of shape {cir.shape}")
    totals = [0, 0, 0]
    for comb in range(2):
        for index in range(POINTS):
            delay = window_delay(comb, index, port_enable, pre, post)
            if delay is None:
                continue
            for lane in range(LANES):
                terms = tap_terms(cir[lane, comb, index, 0], cir[lane, comb, index, 1], delay)
                for moment in range(3):
                    totals[moment] += terms[moment]
    return (_wrap(totals[0], ACCUMULATOR_BITS[0], False),
            _wrap(totals[1], ACCUMULATOR_BITS[1], True),
            _wrap(totals[2], ACCUMULATOR_BITS[2], False))


def _frame(product, shift):
    """A product at 2^shift in the decision frame, at most FRAME_HEADROOM bits up."""
    down = min(max(FRAME_HEADROOM - shift, 0), 31)
    return (product << FRAME_HEADROOM) >> down


def decide(a0, a1, a2, thresholds):
    """Class from the accumulators: the number of thresholds exceeded."""
    if a0 == 0:
        return 0
    lead = DECISION_BITS - 1
    m0, g0 = _normalize(a0, lead)

    x = 0
    if a2:
        m2, g2 = _normalize(a2, lead)
        x = _frame(logmul(m0, m2, DECISION_BITS), g2 - g0 + SCALE - FRAME_SHIFT)
    # ones' complement magnitude of A1
    b1 = a1 if a1 >= 0 else ~a1
    y = 0
    if b1:
        m1, g1 = _normalize(b1, lead)
        y = _frame(logmul(m1, m1, DECISION_BITS), 2 * g1 - 2 * g0 + SCALE - FRAME_SHIFT)
    spread = x - y

    square, gn = _normalize(logmul(m0, m0, DECISION_BITS), lead)
    cls = 0
    for threshold in thresholds:
        limit = 0
        if threshold:
            t, gt = _normalize(int(threshold), lead)
            limit = _frame(logmul(t, square, DECISION_BITS), gt + gn - FRAME_SHIFT)
        cls += spread > limit
    return cls


def dse_class(cir, port_enable, pre, post, thresholds):
    """Coefficient class 0 to 3 of one symbol.

    port_enable is the 4-bit PORT_ENABLE mask, pre and post the window, and
    thresholds the three 16-bit THRESHOLDn values.
    """
    if len(thresholds) != 3:
        raise ValueError("three thresholds")
    return decide(*dse_moments(cir, port_enable, pre, post), thresholds)


def threshold_for_spread(taps):
    """THRESHOLDn value for an rms delay spread given in delay taps."""
    return min(int(round(taps * taps * (1 << THRESHOLD_FRACTION))), 0xFFFF)
