import os
import sys

os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")

import numpy as np  # noqa: E402
import pytest  # noqa: E402

MODEL = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
ROOT = os.path.dirname(MODEL)
sys.path.insert(0, MODEL)

from shuksan_model import cases, channel, coefficients, fft, gold, ingest, interp, window  # noqa: E402
from shuksan_model import estimator  # noqa: E402
from shuksan_model.estimator import SymbolParams  # noqa: E402

CASES = os.path.join(ROOT, "tests", "cases")
CASE_NAMES = ("workload", "edges", "enables", "registers", "single", "resets", "coefficients")
PACKAGE = os.path.join(ROOT, "rtl", "ce_pkg.sv")

# 12 comb tones from each band edge are left out of the accuracy figures,
# because the delay window smears the band edges over a few tones
INTERIOR = slice(24, 432)
ACCURACY_LIMIT_DB = -20.0


def make_tones(seed, params, spread_ns=100.0, snr_db=40.0, amplitude=500.0, offset_ns=0.0):
    rng = np.random.default_rng(seed)
    response = channel.channel(rng, spread_ns, offset_ns)
    y = channel.received(response, params.reference_bits(), params.port_enable, amplitude, snr_db, rng)
    tones, _ = channel.quantize(y)
    return tones, response


def errors(result, response, amplitude, port_enable=0xF, k=INTERIOR):
    """Normalized error (dB), phase (degrees) and gain (dB) of each enabled stream."""
    z = estimator.subcarrier_estimates(result)
    figures = []
    for port in range(4):
        if not (port_enable >> port) & 1:
            continue
        for antenna in range(4):
            estimate = z[port, antenna, k]
            truth = amplitude * response[antenna, port, k] / np.sqrt(2.0)
            error = np.sum(np.abs(estimate - truth) ** 2) / np.sum(np.abs(truth) ** 2)
            cross = np.sum(estimate * np.conj(truth))
            figures.append((10 * np.log10(error), np.degrees(np.angle(cross)),
                            10 * np.log10(np.sum(np.abs(estimate) ** 2) / np.sum(np.abs(truth) ** 2))))
    return np.array(figures)


def lfsr_bits(cinit, start, count):
    """TS 38.211 section 5.2.1 run step by step from its initial registers."""
    x1 = [1] + [0] * 30
    x2 = [(cinit >> i) & 1 for i in range(31)]
    for n in range(start + count - 31):
        x1.append(x1[n + 3] ^ x1[n])
        x2.append(x2[n + 3] ^ x2[n + 2] ^ x2[n + 1] ^ x2[n])
    return np.array([x1[start + j] ^ x2[start + j] for j in range(count)]), x1, x2


def rotated_banks(banks):
    """Despread samples turned by 45 degrees, as a sign-and-swap ingest would leave them."""
    z = (banks[..., 0] + 1j * banks[..., 1]) * np.exp(1j * np.pi / 4)
    return np.stack([np.floor(z.real + 0.5), np.floor(z.imag + 0.5)], axis=-1).astype(np.int64)


# reference sequence

def test_c_init_matches_bit_fields():
    rng = np.random.default_rng(1)
    for _ in range(200):
        slot, symbol = int(rng.integers(20)), int(rng.integers(14))
        n_id, n_scid = int(rng.integers(1 << 16)), int(rng.integers(2))
        product = (14 * slot + symbol + 1) * (2 * n_id + 1)
        expected = ((product & ((1 << 14) - 1)) << 17) | (2 * n_id + n_scid)
        assert gold.c_init(slot, symbol, n_id, n_scid) == expected


@pytest.mark.parametrize("crb_offset", [0, 1, 37, 274, 511])
def test_gold_matches_lfsr(crb_offset):
    for cinit in (0, 1, 0x5A5A5A5, (1 << 31) - 1):
        start = gold.sequence_start(crb_offset)
        expected, x1, x2 = lfsr_bits(cinit, start, 456)
        assert np.array_equal(gold.gold_bits(cinit, crb_offset, 456), expected)

        # the broadcast registers hold x(N) to x(N + 30)
        x1_start, x2_start = gold.gold_start(cinit, crb_offset)
        assert x1_start == sum(x1[start + i] << i for i in range(31))
        assert x2_start == sum(x2[start + i] << i for i in range(31))


def test_gold_offset_is_seen():
    cinit = gold.c_init(4, 7, 1000, 1)
    expected, _, _ = lfsr_bits(cinit, gold.sequence_start(37), 456)
    assert not np.array_equal(gold.gold_bits(cinit, 0, 456), expected)
    assert not np.array_equal(gold.gold_bits(cinit, 36, 456), expected)


# ingest and transforms

def test_despread_is_exact():
    rng = np.random.default_rng(2)
    i = rng.integers(-2048, 2048, 456)
    q = rng.integers(-2048, 2048, 456)
    i[:8] = -2048
    q[:8] = -2048
    bits = rng.integers(0, 2, 456)
    bits[:16] = 1
    banks = ingest.despread(ingest.tone_word(i, q), bits)
    a, b = ingest.reference_signs(bits)
    for k in range(456):
        expected = (i[k] + 1j * q[k]) * (a[k // 2] - 1j * b[k // 2])
        assert banks[k % 2, k // 2, 0] == expected.real
        assert banks[k % 2, k // 2, 1] == expected.imag
    assert banks[0, 0, 0] == 4096
    assert not banks[:, 228:].any()


def test_twiddles():
    angle = 2 * np.pi * np.arange(256) / 256
    for sign in (+1, -1):
        exact = np.stack([16384 * np.cos(angle), -sign * 16384 * np.sin(angle)], axis=1)
        assert np.abs(fft.TWIDDLES[sign] - exact).max() <= 0.5
        assert np.array_equal(fft.TWIDDLES[sign], np.sign(exact) * np.floor(np.abs(exact) + 0.5))
    # quarter-wave symmetry, so a 64-entry table gives the same factors
    cosine, sine = fft.TWIDDLES[-1][:, 0], fft.TWIDDLES[-1][:, 1]
    r = np.arange(64)
    assert np.array_equal(cosine[r + 64], -sine[r])
    assert np.array_equal(sine[r + 64], cosine[r])
    assert np.array_equal(fft.TWIDDLES[-1][r + 128], -fft.TWIDDLES[-1][r])
    assert tuple(fft.TWIDDLES[+1][0]) == (16384, 0)
    assert tuple(fft.TWIDDLES[+1][64]) == (0, -16384)
    assert tuple(fft.TWIDDLES[-1][64]) == (0, 16384)
    assert tuple(fft.TWIDDLES[-1][32]) == (11585, 11585)
    assert tuple(fft.TWIDDLES[+1][128]) == (-16384, 0)
    assert fft.twiddle(1, +1) == (16379, -402)


def direct_butterfly(x, s):
    a = (x[0][0] + x[2][0], x[0][1] + x[2][1])
    b = (x[0][0] - x[2][0], x[0][1] - x[2][1])
    c = (x[1][0] + x[3][0], x[1][1] + x[3][1])
    d = (x[1][0] - x[3][0], x[1][1] - x[3][1])
    # s j D with j (dr + j di) = -di + j dr
    sjd = (-s * d[1], s * d[0])
    return [(a[0] + c[0], a[1] + c[1]), (b[0] - sjd[0], b[1] - sjd[1]),
            (a[0] - c[0], a[1] - c[1]), (b[0] + sjd[0], b[1] + sjd[1])]


def direct_round(value, shift):
    value = (value + (1 << (shift - 1))) >> shift
    assert -32768 <= value <= 32767
    return value


def direct_product(x, w, shift):
    return (direct_round(x[0] * w[0] - x[1] * w[1], shift),
            direct_round(x[0] * w[1] + x[1] * w[0], shift))


def direct_inverse(samples):
    """Radix-4 decimation in frequency, one butterfly at a time."""
    data = [(int(i), int(q)) if n < 228 else (0, 0) for n, (i, q) in enumerate(samples)]
    for t in range(4):
        q = 4 ** (3 - t)
        for base in range(0, 256, 4 * q):
            for j in range(q):
                y = direct_butterfly([data[base + j + i * q] for i in range(4)], -1)
                for i in range(4):
                    w = fft.twiddle(i * j * 4 ** t, -1)
                    data[base + j + i * q] = direct_product(y[i], w, 14 + (2, 1, 1, 1)[t])
    return np.array(data)


def direct_forward(samples):
    """Radix-4 decimation in time, one butterfly at a time."""
    data = [(int(i), int(q)) for i, q in samples]
    for t in range(4):
        q = 4 ** t
        for base in range(0, 256, 4 * q):
            for j in range(q):
                x = [direct_product(data[base + j + i * q], fft.twiddle(i * j * 4 ** (3 - t), +1), 14)
                     for i in range(4)]
                y = direct_butterfly(x, +1)
                for i in range(4):
                    data[base + j + i * q] = (direct_round(y[i][0], 1), direct_round(y[i][1], 1))
    return np.array(data)


def test_transforms_step_by_step():
    rng = np.random.default_rng(6)
    for _ in range(3):
        x = rng.integers(-4096, 4097, (256, 2))
        assert np.array_equal(fft.inverse(x), direct_inverse(x))
        g = rng.integers(-6000, 6000, (256, 2))
        assert np.array_equal(fft.forward(g), direct_forward(g))


def test_transforms_against_dft():
    rng = np.random.default_rng(3)
    x = np.zeros((256, 2), dtype=np.int64)
    x[:228] = rng.integers(-4096, 4097, (228, 2))
    response = fft.inverse(x)
    natural = window.natural_order(response)
    expected = np.fft.ifft(x[:, 0] + 1j * x[:, 1]) * 256 / 32
    error = natural[:, 0] + 1j * natural[:, 1] - expected
    assert np.abs(error).max() < 8
    assert np.sqrt(np.mean(np.abs(error) ** 2)) < 2

    g = rng.integers(-2000, 2000, (256, 2))
    spectrum = fft.forward(g[fft.digit_reverse(np.arange(256))])
    expected = np.fft.fft(g[:, 0] + 1j * g[:, 1]) / 16
    error = spectrum[:, 0] + 1j * spectrum[:, 1] - expected
    assert np.abs(error).max() < 8
    assert np.sqrt(np.mean(np.abs(error) ** 2)) < 2


def test_transform_reads_ingest_tail_as_zero():
    x = np.zeros((256, 2), dtype=np.int64)
    x[:228] = 100
    dirty = x.copy()
    dirty[228:] = 4000
    assert np.array_equal(fft.inverse(x), fft.inverse(dirty))


def test_window_moves_odd_ports_by_half_a_period():
    rng = np.random.default_rng(4)
    response = rng.integers(-1000, 1000, (256, 2))
    natural = window.natural_order(response)
    address = np.arange(256)
    delay = fft.digit_reverse(address)
    for port, shift in ((0, 0), (1, 128), (2, 0), (3, 128)):
        for pre, post in ((8, 64), (0, 128), (127, 1)):
            reads = window.window_read(response, port, pre, post)
            keep = (delay < post) | (delay >= 256 - pre)
            expected = np.where(keep[:, None], natural[(delay + shift) % 256], 0)
            assert np.array_equal(reads, expected)
            assert int(keep.sum()) == pre + post


# chain against the true channel

def test_estimates_match_channel():
    params = SymbolParams(slot=7, symbol=2, n_id=0x2A5C, n_scid=1, crb_offset=37,
                          thresholds=(0, 0xFFFF, 0xFFFF))
    tones, response = make_tones(11, params)
    tables = coefficients.design_tables(6)
    result = estimator.estimate_symbol(tones, params, tables, 6)
    figures = errors(result, response, 500.0)
    assert figures[:, 0].max() < ACCURACY_LIMIT_DB
    assert np.abs(figures[:, 1]).max() < 2.0
    assert np.abs(figures[:, 2]).max() < 0.5


def test_rotated_reference_is_caught():
    params = SymbolParams(slot=7, symbol=2, n_id=0x2A5C, n_scid=1, crb_offset=37,
                          thresholds=(0, 0xFFFF, 0xFFFF))
    tones, response = make_tones(11, params)
    tables = coefficients.design_tables(6)
    bits = params.reference_bits()
    banks = np.stack([ingest.despread(tones[a], bits) for a in range(4)])
    result = estimator.estimate_banks(rotated_banks(banks), params, tables, 6)
    figures = errors(result, response, 500.0)
    assert figures[:, 0].min() > -10.0
    assert np.abs(np.abs(figures[:, 1]) - 45.0).max() < 2.0


def test_wrong_carrier_offset_is_caught():
    params = SymbolParams(slot=7, symbol=2, n_id=0x2A5C, crb_offset=37)
    tones, response = make_tones(12, params)
    params.crb_offset = 36
    result = estimator.estimate_symbol(tones, params, coefficients.design_tables(6), 6)
    assert errors(result, response, 500.0)[:, 0].min() > -3.0


@pytest.mark.parametrize("taps", [4, 6, 8])
def test_taps(taps):
    params = SymbolParams(slot=1, symbol=11, n_id=999, crb_offset=5, thresholds=(0, 0xFFFF, 0xFFFF))
    tones, response = make_tones(20 + taps, params)
    tables = coefficients.design_tables(taps)
    for table in (0, 1):
        params.table = table
        result = estimator.estimate_symbol(tones, params, tables, taps)
        assert errors(result, response, 500.0)[:, 0].max() < ACCURACY_LIMIT_DB

        # every stream's edges against the direct formula
        sets = coefficients.coefficient_sets(tables[table], result.cls, taps)
        for port in range(4):
            for antenna in range(4):
                expected = direct_interpolation(result.x[port, antenna], port // 2, sets, taps)
                assert np.array_equal(result.estimates[port, antenna], expected)


# interpolator

def direct_position(m, taps):
    h0 = taps // 2 - 1
    left = list(range(1, h0 + 1))
    right = list(range(h0 + 1, taps))
    table = left + [0] * (228 - len(left) - len(right)) + right
    return table[m]


def direct_interpolation(x, comb, sets, taps, mirror=True):
    """Each subcarrier straight from its taps, written apart from interp.py."""
    h0 = taps // 2 - 1
    out = np.zeros((228, 2, 2), dtype=np.int64)
    for m in range(228):
        for phase in range(2):
            if comb == 0:
                g = sets[phase][direct_position(m, taps)]
                taps_at = [m - h0 + j for j in range(taps)]
                subcarrier = 2 * m + phase
            else:
                g = sets[phase][direct_position(227 - m if mirror else m, taps)]
                taps_at = [m + h0 - j for j in range(taps)]
                subcarrier = 2 * m + 1 - phase
            for c in range(2):
                z = sum(int(g[j]) * int(x[n][c]) for j, n in enumerate(taps_at) if 0 <= n <= 227)
                value = (z + (1 << 13)) >> 14
                out[m, subcarrier - 2 * m, c] = min(max(value, -32768), 32767)
    return out


@pytest.mark.parametrize("taps", [4, 6, 8])
def test_edge_positions(taps):
    h0 = taps // 2 - 1
    positions = [interp.position(m, taps) for m in range(228)]
    assert positions[:h0] == list(range(1, h0 + 1))
    assert positions[228 - (taps - 1 - h0):] == list(range(h0 + 1, taps))
    assert set(positions[h0:228 - (taps - 1 - h0)]) == {0}
    assert positions == [direct_position(m, taps) for m in range(228)]


@pytest.mark.parametrize("taps", [4, 6, 8])
def test_interpolator_band_edges(taps):
    rng = np.random.default_rng(30 + taps)
    x = rng.integers(-20000, 20000, (228, 2))
    sets = rng.integers(-30000, 30000, (2, taps, taps))
    for comb in range(2):
        expected = direct_interpolation(x, comb, sets, taps)
        got = interp.interpolate(x, comb, sets, taps)
        assert np.array_equal(got, expected)
        assert (np.abs(got) == 32767).any() or (got == -32768).any()

    # comb 1 without the mirror picks the wrong edge sets, and the check sees it
    unmirrored = direct_interpolation(x, 1, sets, taps, mirror=False)
    assert not np.array_equal(unmirrored, interp.interpolate(x, 1, sets, taps))


def test_est_word_layout():
    estimates = np.array([[[1, -2], [-32768, 32767]]])
    word = interp.pack(estimates)[0]
    assert word == 0x8000_7FFF_0001_FFFE
    assert interp.unpack(word) == ((1, -2), (-32768, 32767))


# overflow

def full_scale_tones(params, despread_phase):
    """Tones at full scale whose despread samples have the given phase."""
    r = channel.reference(params.reference_bits())
    m = np.arange(456) // 2
    y = 2900.0 * np.exp(1j * despread_phase[m]) * r[m]
    tones, clipped = channel.quantize(y)
    assert clipped > 0
    return tones


@pytest.mark.parametrize("pattern", ["flat", "delay", "half", "chirp", "random"])
def test_full_scale_does_not_overflow(pattern):
    rng = np.random.default_rng(5)
    m = np.arange(228)
    phases = {
        "flat": np.zeros(228),
        "delay": 2 * np.pi * m * 37 / 256,
        "half": np.pi * m + 2 * np.pi * m * 3 / 256,
        "chirp": np.pi * m * m / 228,
        "random": rng.uniform(0, 2 * np.pi, 228),
    }[pattern]
    tables = coefficients.design_tables(6)
    for pre, post in ((8, 64), (64, 64), (0, 128), (127, 1)):
        params = SymbolParams(slot=0, symbol=0, n_id=0, pre=pre, post=post)
        tones = np.stack([full_scale_tones(params, phases)] * 4)
        peaks = [0] * 8
        result = estimator.estimate_symbol(tones, params, tables, 6, peaks)
        assert max(peaks) <= 32767
        assert np.abs(result.estimates).max() < 32767


def test_overflow_is_detected():
    x = np.full((256, 2), 32767, dtype=np.int64)
    with pytest.raises(OverflowError):
        fft.inverse(x)


# delay-spread class

def test_class_rises_with_delay_spread():
    spreads = (30.0, 300.0, 1000.0, 2500.0)
    metrics = []
    results = []
    for index, spread in enumerate(spreads):
        params = SymbolParams(slot=3, symbol=2, n_id=42, pre=16, post=112)
        tones, _ = make_tones(40 + index, params, spread_ns=spread, snr_db=30.0)
        result = estimator.estimate_symbol(tones, params, coefficients.design_tables(6), 6)
        results.append(result)
        metrics.append(estimator.spread_metric(result.cir, 0xF, 16, 112))
    assert all(a < b for a, b in zip(metrics, metrics[1:]))

    thresholds = tuple((metrics[i] + metrics[i + 1]) // 2 for i in range(3))
    classes = [estimator.dse_class(r.cir, 0xF, 16, 112, thresholds) for r in results]
    assert classes == [0, 1, 2, 3]


# tables

@pytest.mark.parametrize("taps", [4, 6, 8])
def test_tables_differ_and_pack(taps):
    table0, table1 = coefficients.design_tables(taps)
    set_words = (taps + 3) // 4
    used = set()
    for cls in range(4):
        sets0 = coefficients.coefficient_sets(table0, cls, taps)
        sets1 = coefficients.coefficient_sets(table1, cls, taps)
        for phase in range(2):
            for pos in range(taps):
                assert (sets0[phase, pos] != sets1[phase, pos]).any()
                g = coefficients.quantize(coefficients.design_set(
                    taps, phase, pos, coefficients.CLASS_DELAY_SPREAD_NS[cls],
                    coefficients.TABLE_DESIGN_SNR_DB[0]))
                assert np.array_equal(sets0[phase, pos], g)
                first = coefficients.set_word(cls, phase, pos)
                used.update(range(first, first + set_words))

                # coefficient slots beyond TAPS stay zero
                for words in (table0, table1):
                    slots = [(words[first + j // 4] >> (16 * (j % 4))) & 0xFFFF
                             for j in range(4 * set_words)]
                    assert not any(slots[taps:])

        # interior smoothing sets pass the channel at close to unit gain
        assert abs(sets0[0, 0].sum() / 16384 - 1) < 0.05
    for words in (table0, table1):
        assert all(words[w] == 0 for w in range(256) if w not in used)


def test_table_selects_estimates():
    params = SymbolParams(slot=2, symbol=2, n_id=3, thresholds=(0, 0xFFFF, 0xFFFF))
    tones, _ = make_tones(50, params)
    tables = coefficients.design_tables(6)
    first = estimator.estimate_symbol(tones, params, tables, 6)
    params.table = 1
    second = estimator.estimate_symbol(tones, params, tables, 6)
    assert np.mean(first.words != second.words) > 0.9


# generated cases

def test_taps_read_from_package():
    assert cases.read_taps(PACKAGE) in (4, 6, 8)


def test_cases_are_current(tmp_path):
    import gen_cases
    gen_cases.generate(str(tmp_path), PACKAGE)
    for name in CASE_NAMES:
        for file in cases.FILES:
            with open(os.path.join(CASES, name, file)) as committed, \
                    open(os.path.join(tmp_path, name, file)) as fresh:
                assert committed.read() == fresh.read(), f"tests/cases/{name}/{file} is stale"


def test_cases_replay():
    taps = cases.read_taps(PACKAGE)
    for name in CASE_NAMES:
        case = cases.read_case(os.path.join(CASES, name))
        assert case["taps"] == taps
        for s in range(case["symbols"]):
            params = cases.params_from_lines(case["params"][s], SymbolParams)
            result = estimator.estimate_symbol(case["tones"][s], params, case["tables"], taps)
            assert result.cls == case["params"][s][12]
            assert np.array_equal(result.words, case["estimates"][s])
            for port in range(4):
                if not (params.port_enable >> port) & 1:
                    assert not case["estimates"][s][port].any()


def test_cases_cover_their_purpose():
    workload = cases.read_case(os.path.join(CASES, "workload"))
    assert workload["symbols"] == 4
    assert len(set(workload["params"][:, 12])) == 4
    assert set(workload["params"][:, 11]) == {0, 1}
    assert (workload["params"][:, 5] == 0xF).all()
    assert len(set(map(tuple, workload["params"][:, 0:3]))) == 4

    enables = cases.read_case(os.path.join(CASES, "enables"))
    assert list(enables["params"][:, 5]) == [0x3, 0xE, 0x4, 0xF]

    registers = cases.read_case(os.path.join(CASES, "registers"))
    lines = registers["params"][:, :12]
    assert (lines[1:] != lines[:-1]).all()
    assert (lines[:, 4] != 0).any()

    # the edges case reaches the one despread value above 4095
    edges = cases.read_case(os.path.join(CASES, "edges"))
    params = cases.params_from_lines(edges["params"][0], SymbolParams)
    bits = params.reference_bits()
    banks = np.stack([ingest.despread(edges["tones"][0, a], bits) for a in range(4)])
    assert (banks == 4096).any()

    # the symbol after a core reset finds every register at its reset value
    resets = cases.read_case(os.path.join(CASES, "resets"))
    assert list(resets["params"][0, 2:12]) == [0, 0, 0, 0xF, 8, 64, 0, 0, 0, 0]

    for name in CASE_NAMES:
        with open(os.path.join(CASES, name, "case.hex")) as source:
            assert source.readline().rstrip("\n") == cases.HEADER


def booth_digits(value):
    """The eight radix-4 Booth digits of a 16-bit coefficient, as 3-bit patterns."""
    extended = (int(value) & 0xFFFF) << 1
    return [(extended >> (2 * digit)) & 7 for digit in range(8)]


def test_coefficients_case_reaches_every_product():
    case = cases.read_case(os.path.join(CASES, "coefficients"))
    taps = case["taps"]
    pairs = [(int(t), int(c)) for t, c in case["params"][:-2, [11, 12]]]
    assert sorted(pairs) == [(t, c) for t in range(2) for c in range(4)]

    # each digit of each interior coefficient meets every Booth pattern
    patterns = {}
    for table, cls in pairs:
        sets = coefficients.coefficient_sets(case["tables"][table], cls, taps)
        for phase in range(2):
            for j in range(taps):
                for digit, pattern in enumerate(booth_digits(sets[phase, 0, j])):
                    patterns.setdefault((phase, j, digit), set()).add(pattern)
    assert len(patterns) == 2 * taps * 8
    for (phase, j, digit), seen in patterns.items():
        assert len(seen) == (4 if digit == 0 else 8), (phase, j, digit)

    # both saturation limits in each phase and each of I and Q
    reached = set()
    for s in range(case["symbols"]):
        for port in range(4):
            for word in case["estimates"][s, port].ravel():
                for half, pair in enumerate(interp.unpack(int(word))):
                    for part, value in enumerate(pair):
                        if value in (32767, -32768):
                            reached.add((half ^ (port // 2), part, value))
    assert reached == {(phase, part, value) for phase in range(2) for part in range(2)
                       for value in (32767, -32768)}

    # thresholds in several orders, descending among them
    orders = {tuple(np.argsort(t, kind="stable")) for t in case["params"][:-2, 8:11]}
    assert len(orders) >= 4 and (2, 1, 0) in orders

    # the last two symbols share their tones and differ in N_ID alone
    first, second = case["params"][-2], case["params"][-1]
    assert first[2] != second[2]
    assert np.array_equal(np.delete(first, [2, 12]), np.delete(second, [2, 12]))
    assert first[12] == second[12]
    assert np.array_equal(case["tones"][-2], case["tones"][-1])
    assert np.mean(case["estimates"][-2] != case["estimates"][-1]) > 0.9
