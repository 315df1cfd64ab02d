import os
import sys

import numpy as np
import pytest

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

from shuksan_model import dse  # noqa: E402
from shuksan_model.dse import logmul  # noqa: E402


def approximation(a, b):
    """Equation (3) of section 3: only q1 q2 is replaced, by 2^(m1+m2+1)."""
    q1 = a - (1 << (a.bit_length() - 1))
    q2 = b - (1 << (b.bit_length() - 1))
    if q1 == 0 or q2 == 0:
        return a * b - q1 * q2
    return a * b - q1 * q2 + (1 << ((q1.bit_length() - 1) + (q2.bit_length() - 1) + 1))


# Algorithm 1 worked by hand, step by step

def test_worked_case_13_by_11():
    # h1 = h2 = 8, q1 = 5, q2 = 3, k1 = k2 = 3, 2^(k1+k2) = 64,
    # T1 = 3 << 3 = 24, T2 = 5 << 3 = 40, m1 = 2, 2^m2 = 2,
    # 2^(m1+m2+1) = 16, T3 = 64 | 16 = 80, P = 144 (exact 143)
    assert logmul(13, 11, 4) == 144


def test_worked_case_24_squared():
    # h = 16, q = 8, k = 4, m = 3: T1 = T2 = 128, T3 = 256 | 128, P = 640 (exact 576)
    assert logmul(24, 24, 5) == 640


def test_worked_case_full_scale_16_bit():
    # k = 15, q = 0x7FFF, m = 14: 2^30 + 2 (0x7FFF << 15) + 2^29
    assert logmul(0xFFFF, 0xFFFF, 16) == (1 << 30) + 2 * (0x7FFF << 15) + (1 << 29)


def test_worked_case_power_of_two_operand_is_exact():
    # q1 = 0: the PE zero flag clears the 2^(m1+m2+1) term
    assert logmul(16, 20, 5) == 320
    assert logmul(20, 16, 5) == 320


def test_zero_operand():
    assert logmul(0, 0x1234, 16) == 0
    assert logmul(0x1234, 0, 16) == 0


def test_operand_range_is_checked():
    with pytest.raises(ValueError):
        logmul(16, 3, 4)
    with pytest.raises(ValueError):
        logmul(-1, 3, 4)


def test_only_q1_q2_is_approximated_exhaustive_8_bit():
    for a in range(1, 256):
        for b in range(1, 256):
            assert logmul(a, b, 8) == approximation(a, b)


# error bounds of section 3, equation (8) with k = 2

def test_absolute_error_bounds_exhaustive_8_bit():
    for a in range(1, 256):
        for b in range(1, 256):
            q1 = a - (1 << (a.bit_length() - 1))
            q2 = b - (1 << (b.bit_length() - 1))
            error = logmul(a, b, 8) - a * b
            if q1 == 0 or q2 == 0:
                assert error == 0
                continue
            unit = 1 << ((q1.bit_length() - 1) + (q2.bit_length() - 1))
            # error = 2^(m1+m2) (2 - x1 x2) with 1 <= x1 x2 < 4
            assert -2 * unit < error <= unit


def test_relative_error_bounds_and_both_signs():
    low = high = 0.0
    for a in range(1, 256):
        for b in range(1, 256):
            relative = (logmul(a, b, 8) - a * b) / (a * b)
            low = min(low, relative)
            high = max(high, relative)
    # 1/9 at a = b = 3 2^k, and towards -1/8 as x1 x2 nears 4
    assert high == pytest.approx(1 / 9)
    assert -1 / 8 < low < -0.12


def test_product_fits_twice_the_width_and_terms_do_not_overlap():
    rng = np.random.default_rng(3)
    for a, b in rng.integers(1, 1 << 16, size=(20000, 2)):
        a = int(a)
        b = int(b)
        product = logmul(a, b, 16)
        assert product < 1 << 32
        k = (a.bit_length() - 1) + (b.bit_length() - 1)
        # 2^(k1+k2) <= P < 2^(k1+k2+2), so a product's leading one is at one of two places
        assert 1 << k <= product < 1 << (k + 2)


def test_mean_relative_error_matches_table_1():
    # section 4, Table 1: MRED 0.0215 for the multiplier with an exact adder
    rng = np.random.default_rng(11)
    pairs = rng.integers(1, 1 << 16, size=(100000, 2))
    red = [abs(logmul(int(a), int(b), 16) - int(a) * int(b)) / (int(a) * int(b)) for a, b in pairs]
    assert np.mean(red) == pytest.approx(0.0215, abs=0.0005)


# per-tap arithmetic

def test_worked_tap():
    # I = 1000, Q = 0: a = 1000, shift 5, a' = 31, L(31, 31) = 864, h = 9,
    # m_p = 864 >> 4 = 54, X0 = 2 5 + 9 - 5 = 14, C0 = 54 2^6 = 3456.
    # d = 3: k = 1, m_d = 96. L(54, 96) = 2048 + 32 2^5 + 22 2^6 + 2^(4+5+1) = 5504,
    # h1 = 12, m_1 = 43, X1 = 14 + 1 + 12 - 11 = 16, C1 = 43 2^2 = 172.
    # L(43, 96) = 2048 + 32 2^5 + 11 2^6 + 2^(3+5+1) = 4288, h2 = 12, m_2 = 33,
    # X2 = 16 + 1 + 12 - 11 = 18, C2 = floor(33 2^-2) = 8.
    assert logmul(54, 96, 7) == 5504
    assert logmul(43, 96, 7) == 4288
    assert dse.tap_terms(1000, 0, 3) == (3456, 172, 8)
    assert dse.tap_terms(1000, 0, -3) == (3456, -172, 8)
    assert dse.tap_terms(0, -1001, 3) == (3456, 172, 8)


def test_floor_and_zero_delay():
    assert dse.tap_terms(15, -16, 5) == (0, 0, 0)
    assert dse.tap_terms(16, 0, 5)[0] > 0
    c0, c1, c2 = dse.tap_terms(20000, -7000, 0)
    assert c0 > 0 and c1 == 0 and c2 == 0


def test_ones_complement_magnitude():
    assert dse.magnitude(-1) == 0
    assert dse.magnitude(-32768) == 32767
    assert dse.magnitude(30925) == 30925


def test_window_delays():
    # post 8, pre 4: port 0 holds indices 0..7 and 252..255, port 1 holds 124..135
    assert dse.window_delay(0, 7, 0x3, 4, 8) == 7
    assert dse.window_delay(0, 8, 0x3, 4, 8) is None
    assert dse.window_delay(0, 252, 0x3, 4, 8) == -4
    assert dse.window_delay(0, 251, 0x3, 4, 8) is None
    assert dse.window_delay(0, 124, 0x3, 4, 8) == -4
    assert dse.window_delay(0, 135, 0x3, 4, 8) == 7
    assert dse.window_delay(0, 124, 0x1, 4, 8) is None
    assert dse.window_delay(1, 3, 0x3, 4, 8) is None
    assert dse.window_delay(1, 3, 0x4, 4, 8) == 3
    assert dse.window_delay(0, 127, 0x1, 0, 128) == 127


def random_cir(rng, limit=30925):
    return rng.integers(-limit, limit + 1, size=(4, 2, 256, 2))


def test_taps_outside_windows_and_disabled_ports_do_not_count():
    rng = np.random.default_rng(5)
    cir = random_cir(rng, 3000)
    pre, post, enable = 6, 20, 0b1001
    moments = dse.dse_moments(cir, enable, pre, post)
    for comb in range(2):
        for index in range(256):
            if dse.window_delay(comb, index, enable, pre, post) is None:
                cir[:, comb, index] = rng.integers(-30925, 30926, size=(4, 2))
    assert dse.dse_moments(cir, enable, pre, post) == moments


def test_i_q_swap_and_delay_mirror():
    rng = np.random.default_rng(6)
    cir = random_cir(rng, 2000)
    a0, a1, a2 = dse.dse_moments(cir, 0xF, 10, 11)
    assert dse.dse_moments(cir[..., ::-1], 0xF, 10, 11) == (a0, a1, a2)

    # delays -10..10 mirrored about each port's position
    mirrored = cir[:, :, (-np.arange(256)) % 256, :]
    assert dse.dse_moments(mirrored, 0xF, 10, 11) == (a0, -a1, a2)


def test_accumulators_do_not_wrap_at_the_energy_bound():
    # the impulse response energy of a comb is at most 256 x 228 x 2^24 / 2^10
    energy = 256 * 228 * (1 << 24) // (1 << 10)
    peak = int(np.sqrt(energy / 2))
    cir = np.zeros((4, 2, 256, 2), dtype=np.int64)
    cir[:, :, 127, :] = peak
    totals = [0, 0, 0]
    for lane in range(4):
        for comb in range(2):
            terms = dse.tap_terms(peak, peak, 127)
            totals = [t + c for t, c in zip(totals, terms)]
    assert dse.dse_moments(cir, 0xF, 0, 128) == tuple(totals)
    assert totals[0] < 1 << (dse.ACCUMULATOR_BITS[0] - 1)
    assert totals[2] < 1 << (dse.ACCUMULATOR_BITS[2] - 1)


# decision

def test_single_tap_at_the_port_is_class_zero():
    cir = np.zeros((4, 2, 256, 2), dtype=np.int64)
    cir[:, :, 0, 0] = 12000
    assert dse.dse_class(cir, 0xF, 16, 112, (1, 1, 1)) == 0


def test_no_power_is_class_zero():
    cir = np.zeros((4, 2, 256, 2), dtype=np.int64)
    cir[:, :, 40, :] = 15
    assert dse.dse_moments(cir, 0xF, 16, 112) == (0, 0, 0)
    assert dse.dse_class(cir, 0xF, 16, 112, (0, 0, 0)) == 0


@pytest.mark.parametrize("distance", [4, 10, 30, 60])
@pytest.mark.parametrize("level", [700, 3000, 20000])
def test_two_equal_taps_give_their_spread(distance, level):
    # two equal taps D apart have an rms delay spread of D / 2
    cir = np.zeros((4, 2, 256, 2), dtype=np.int64)
    cir[:, :, 0, 0] = level
    cir[:, :, distance, 1] = level
    spread = distance / 2
    thresholds = (dse.threshold_for_spread(0.75 * spread), dse.threshold_for_spread(1.3 * spread), 0xFFFF)
    assert dse.dse_class(cir, 0x5, 4, 100, thresholds) == 1


def comb_response(rng, spread_taps, peak):
    """Band-limited impulse response of an exponential profile, natural order."""
    delays = np.arange(0.0, 8.0 * spread_taps + 0.25, 0.25)
    powers = np.exp(-delays / spread_taps)
    gains = (rng.standard_normal(delays.size) + 1j * rng.standard_normal(delays.size)) * np.sqrt(powers / 2)
    tones = np.exp(-2j * np.pi * np.outer(np.arange(228), delays) / 256) @ gains
    h = np.fft.ifft(np.concatenate([tones, np.zeros(28)]))
    return h * peak / np.abs(h).max()


def exact_spread(cir, enable, pre, post):
    p0 = p1 = p2 = 0.0
    for comb in range(2):
        for index in range(256):
            d = dse.window_delay(comb, index, enable, pre, post)
            if d is None:
                continue
            power = float(np.sum(cir[:, comb, index, :].astype(float) ** 2))
            p0 += power
            p1 += power * d
            p2 += power * d * d
    return p2 / p0 - (p1 / p0) ** 2


def channel_cir(seed, spread_taps, peak=6000.0):
    rng = np.random.default_rng(seed)
    cir = np.zeros((4, 2, 256, 2))
    for lane in range(4):
        for comb in range(2):
            h = comb_response(rng, spread_taps, peak) + np.roll(comb_response(rng, spread_taps, peak), 128)
            cir[lane, comb, :, 0] = h.real
            cir[lane, comb, :, 1] = h.imag
    return np.clip(np.round(cir), -30925, 30925).astype(np.int64)


@pytest.mark.parametrize("seed", [1, 2, 3])
def test_class_rises_with_delay_spread(seed):
    pre, post = 8, 56
    cirs = [channel_cir(seed, spread) for spread in (0.5, 3.0, 9.0, 24.0)]
    exact = [exact_spread(cir, 0xF, pre, post) for cir in cirs]
    assert all(a < b for a, b in zip(exact, exact[1:]))

    # thresholds halfway, on a log scale, between neighbouring exact spreads
    thresholds = tuple(int(64 * np.sqrt(exact[i] * exact[i + 1])) for i in range(3))
    classes = [dse.dse_class(cir, 0xF, pre, post, thresholds) for cir in cirs]
    assert classes == [0, 1, 2, 3]


def test_threshold_units():
    assert dse.threshold_for_spread(1.0) == 64
    assert dse.threshold_for_spread(0.25) == 4
    assert dse.threshold_for_spread(32.0) == 0xFFFF


def test_class_counts_every_threshold_exceeded_in_any_order():
    cir = np.zeros((4, 2, 256, 2), dtype=np.int64)
    cir[:, :, 0, 0] = 5000
    cir[:, :, 20, 0] = 5000
    low, high = dse.threshold_for_spread(5.0), dse.threshold_for_spread(20.0)
    assert dse.dse_class(cir, 0x5, 4, 100, (low, high, low)) == 2
    assert dse.dse_class(cir, 0x5, 4, 100, (high, low, high)) == 1
    assert dse.dse_class(cir, 0x5, 4, 100, (0, 0, 0)) == 3


def spread_threshold(cir, enable, pre, post):
    """The smallest THRESHOLD0 that the symbol does not exceed."""
    low, high = -1, 0xFFFF
    assert dse.dse_class(cir, enable, pre, post, (0xFFFF, 0xFFFF, 0xFFFF)) == 0
    while high - low > 1:
        middle = (low + high) // 2
        if dse.dse_class(cir, enable, pre, post, (middle, 0xFFFF, 0xFFFF)):
            low = middle
        else:
            high = middle
    return high


def test_single_tap_away_from_the_port_reads_as_a_spread():
    # a known weakness: P0 P2 and P1^2 come from different approximate
    # products, so a lone tap at delay d0 reads as up to d0^2 / 8 square taps
    worst = 0.0
    for distance in (3, 5, 10, 20, 40, 60, -7, -30):
        for level in (100, 700, 3000, 12000, 20000, 30000):
            cir = np.zeros((4, 2, 256, 2), dtype=np.int64)
            cir[:, :, distance % 256, 0] = level
            spread = spread_threshold(cir, 0xF, 64, 64) / 64
            worst = max(worst, spread / distance ** 2)
    assert 0.05 < worst < 1 / 8
