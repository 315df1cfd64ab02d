#!/usr/bin/env python3
import argparse
import itertools
import os
import sys

# one BLAS thread keeps the runs within the machine's share
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")

import numpy as np  # noqa: E402

MODEL = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(MODEL)
sys.path.insert(0, MODEL)

from shuksan_model import cases, channel, coefficients, estimator, fft, ingest, interp  # noqa: E402
from shuksan_model.ingest import COMB_TONES, TONES  # noqa: E402
from shuksan_model.estimator import SymbolParams  # noqa: E402

NORMAL_AMPLITUDE = 500.0
STRONG_AMPLITUDE = 1100.0
SNR_DB = 30.0

COEFFICIENT_MAX = (1 << 15) - 1
COEFFICIENT_MIN = -(1 << 15)
TONE_MAX = (1 << 11) - 1
TONE_MIN = -(1 << 11)

# odd-weight linear forms over the three bits of a row number, so that row 7
# is the complement of row 0
BOOTH_FORMS = (1, 2, 4, 7)

# table and class of each symbol of the coefficients case, with neighbouring
# classes different so that CLASS shows each decision
COMBINATIONS = ((0, 0), (1, 1), (0, 2), (1, 3), (0, 1), (1, 0), (0, 3), (1, 2))

# the two combinations whose interior sets sit at full scale
SATURATING = ((1, 3), (0, 3))
SATURATING_WINDOW = (64, 64)


def make_tones(rng, params, spread_ns, offset_ns, amplitude):
    response = channel.channel(rng, spread_ns, offset_ns)
    y = channel.received(response, params.reference_bits(), params.port_enable, amplitude, SNR_DB, rng)
    tones, clipped = channel.quantize(y)
    return tones, clipped


def midpoint_thresholds(metrics):
    """Thresholds that give the symbols of sorted metrics classes 0 to 3."""
    ordered = sorted(metrics)
    if len(set(ordered)) != len(ordered):
        raise ValueError(f"delay-spread metrics {metrics} do not separate the symbols")
    return tuple((ordered[i] + ordered[i + 1] - 1) // 2 for i in range(3))


def class_thresholds(metric, cls, step):
    """Ascending thresholds of which exactly cls lie below metric."""
    thresholds = [metric - 1 - step * (cls - i) if i < cls else metric + step * (i - cls + 1)
                  for i in range(3)]
    if min(thresholds) < 0 or max(thresholds) > estimator.THRESHOLD_MAX:
        raise ValueError(f"metric {metric} leaves no room for class {cls}")
    return tuple(thresholds)


def ordered_thresholds(metric, cls, step, order):
    """Thresholds of which exactly cls lie below metric, in the given order.

    order lists, for THRESHOLD0 to THRESHOLD2, the rank of the threshold
    among the three ascending ones.
    """
    if metric > estimator.THRESHOLD_MAX:
        if cls != 3:
            raise ValueError(f"metric {metric} exceeds every threshold, so only class 3 is possible")
        ascending = (0, 1, 2)
    else:
        ascending = class_thresholds(metric, cls, step)
    return tuple(ascending[rank] for rank in order)


def build(rng, taps, tables, plans, thresholds_for):
    """Runs each planned symbol, then sets its thresholds from the metrics.

    A plan gives the delay spread of a random channel, or a function of the
    symbol's parameters that makes its tones.
    """
    drafts = []
    for params, spread_ns, offset_ns, amplitude in plans:
        if callable(spread_ns):
            tones, clipped = spread_ns(params)
        else:
            tones, clipped = make_tones(rng, params, spread_ns, offset_ns, amplitude)
        draft = estimator.estimate_symbol(tones, params, tables, taps)
        metric = estimator.spread_metric(draft.cir, params.port_enable, params.pre, params.post)
        drafts.append((params, tones, clipped, metric))

    symbols = []
    for index, (params, tones, clipped, metric) in enumerate(drafts):
        params.thresholds = thresholds_for(index, [d[3] for d in drafts])
        result = estimator.estimate_symbol(tones, params, tables, taps)
        symbols.append((params, tones, result))
        print(f"  symbol {index}: class {result.cls}, spread metric {metric}, "
              f"thresholds {params.thresholds}, clipped tone parts {clipped}")
    return symbols


def workload(rng, taps, tables):
    # four delay spreads in shuffled order under common thresholds, so the
    # classes differ from symbol to symbol, and a table swap halfway
    plans = [
        (SymbolParams(slot=0, symbol=2, n_id=0x0123, table=0), 700.0, 0.0, NORMAL_AMPLITUDE),
        (SymbolParams(slot=5, symbol=11, n_id=0x2A5C, n_scid=1, table=0), 30.0, -120.0, NORMAL_AMPLITUDE),
        (SymbolParams(slot=12, symbol=2, n_id=0x0FFE, table=1), 1500.0, 60.0, NORMAL_AMPLITUDE),
        (SymbolParams(slot=19, symbol=7, n_id=0x8001, table=1), 300.0, 250.0, NORMAL_AMPLITUDE),
    ]
    return build(rng, taps, tables, plans, lambda index, metrics: midpoint_thresholds(metrics))


def edges(rng, taps, tables):
    plans = [(SymbolParams(slot=8, symbol=3, n_id=501, crb_offset=3, table=0), 300.0, -200.0, STRONG_AMPLITUDE)]
    return build(rng, taps, tables, plans,
                 lambda index, metrics: class_thresholds(metrics[index], 2, 3))


def enables(rng, taps, tables):
    plans = [
        (SymbolParams(slot=2, symbol=2, n_id=17, port_enable=0x3), 100.0, 0.0, NORMAL_AMPLITUDE),
        (SymbolParams(slot=2, symbol=11, n_id=17, port_enable=0xE), 100.0, 0.0, NORMAL_AMPLITUDE),
        (SymbolParams(slot=3, symbol=2, n_id=17, port_enable=0x4), 100.0, 0.0, NORMAL_AMPLITUDE),
        (SymbolParams(slot=3, symbol=11, n_id=17, port_enable=0xF), 100.0, 0.0, NORMAL_AMPLITUDE),
    ]
    return build(rng, taps, tables, plans,
                 lambda index, metrics: class_thresholds(metrics[index], 1, 4))


def registers(rng, taps, tables):
    # every register differs from the previous symbol's, windows at their limits
    plans = [
        (SymbolParams(slot=1, symbol=2, n_id=1, n_scid=0, crb_offset=0, port_enable=0xF,
                      pre=8, post=64, table=0), 100.0, 0.0, NORMAL_AMPLITUDE),
        (SymbolParams(slot=9, symbol=13, n_id=0xFFFF, n_scid=1, crb_offset=511, port_enable=0x5,
                      pre=0, post=128, table=1), 300.0, 100.0, NORMAL_AMPLITUDE),
        (SymbolParams(slot=19, symbol=0, n_id=0x5A5A, n_scid=0, crb_offset=37, port_enable=0xA,
                      pre=127, post=1, table=0), 30.0, 0.0, NORMAL_AMPLITUDE),
        (SymbolParams(slot=4, symbol=7, n_id=1000, n_scid=1, crb_offset=274, port_enable=0xF,
                      pre=24, post=40, table=1), 1000.0, -300.0, NORMAL_AMPLITUDE),
    ]
    targets = (1, 3, 0, 2)
    steps = (3, 5, 7, 9)
    return build(rng, taps, tables, plans,
                 lambda index, metrics: class_thresholds(metrics[index], targets[index], steps[index]))


def single(rng, taps, tables):
    plans = [(SymbolParams(slot=6, symbol=2, n_id=0x0ACE, crb_offset=12, table=0), 100.0, 0.0, NORMAL_AMPLITUDE)]
    return build(rng, taps, tables, plans,
                 lambda index, metrics: class_thresholds(metrics[index], 1, 6))


def resets(rng, taps, tables):
    # symbol 0 has every register at its reset value, so that the symbol
    # taken right after a core reset can be compared in full
    plans = [
        (SymbolParams(slot=3, symbol=2, n_id=0), 300.0, 0.0, NORMAL_AMPLITUDE),
        (SymbolParams(slot=14, symbol=11, n_id=0x03C5, n_scid=1, crb_offset=90, port_enable=0xB,
                      pre=20, post=50, table=1), 100.0, 50.0, NORMAL_AMPLITUDE),
        (SymbolParams(slot=17, symbol=5, n_id=0x7777, crb_offset=200, pre=4, post=100), 1000.0, -100.0,
         NORMAL_AMPLITUDE),
    ]
    targets = (None, 1, 2)
    return build(rng, taps, tables, plans,
                 lambda index, metrics: (0, 0, 0) if targets[index] is None
                 else class_thresholds(metrics[index], targets[index], 5))


def booth_rows(rng, top):
    """Eight 16-bit coefficients, row 0 equal to top and row 7 its complement,
    in which the three bits of every radix-4 Booth digit take all eight
    patterns (the four of digit 0, whose lowest bit is zero)."""
    forms = []
    for bit in range(16):
        taken = set(forms[-2:]) if bit % 2 else set(forms[-1:])
        forms.append(int(rng.choice([f for f in BOOTH_FORMS if f not in taken])))
    rows = []
    for row in range(8):
        flips = sum((bin(form & row).count("1") & 1) << bit for bit, form in enumerate(forms))
        rows.append((top ^ flips) & 0xFFFF)
    return [value - (1 << 16) if value >= 1 << 15 else value for value in rows]


def window_map(port, pre, post):
    """X(m) of the port from its comb's 228 despread samples, in floating point."""
    delay = np.arange(fft.POINTS)
    kept = (delay < post) | (delay >= fft.POINTS - pre)
    samples = np.zeros((fft.POINTS, COMB_TONES), dtype=complex)
    samples[:COMB_TONES] = np.eye(COMB_TONES)
    response = np.fft.ifft(samples, axis=0) * fft.POINTS / 32
    response = np.roll(response, -(port & 1) * 128, axis=0)
    response[~kept] = 0
    return (np.fft.fft(response, axis=0) / 16)[:COMB_TONES]


def interior_weights(taps, m, comb, signs, window):
    """Weight of each despread sample of the comb in the interior estimate at m."""
    h0 = interp.leading_taps(taps)
    weights = np.zeros(COMB_TONES, dtype=complex)
    for j, sign in enumerate(signs):
        n = m - h0 + j if comb == 0 else m + h0 - j
        weights += 2.0 * sign * window[n]
    return weights


def full_scale_signs(taps, window):
    """Signs of full-scale interior coefficients, and the index m, that let
    tones at full scale reach the largest estimate."""
    h0 = interp.leading_taps(taps)
    interior = range(h0, COMB_TONES - (taps - 1 - h0))
    best = (0.0, None, None)
    for rest in itertools.product((1, -1), repeat=taps - 1):
        signs = (1,) + rest
        for m in interior:
            u = interior_weights(taps, m, 0, signs, window) * (1 - 1j)
            reach = float(np.sum(np.abs(u.real) + np.abs(u.imag)))
            if reach > best[0]:
                best = (reach, signs, m)
    return best[1], best[2]


def booth_tables(rng, taps, signs):
    """Two tables of full-range coefficients.

    Over the eight table and class pairs the interior set of each phase
    meets every Booth digit pattern in every digit of every tap. The pairs
    in SATURATING get rows 0 and 7, full scale with the given signs and
    their complement. The band-edge sets are uniform over the 16-bit range.
    """
    tops = [COEFFICIENT_MAX if sign > 0 else COEFFICIENT_MIN for sign in signs]
    words = [[0] * coefficients.TABLE_WORDS for _ in range(2)]
    for phase in range(2):
        others = list(rng.permutation([c for c in COMBINATIONS if c not in SATURATING]))
        rows = {SATURATING[0]: 0, SATURATING[1]: 7}
        rows.update({tuple(int(v) for v in c): 1 + i for i, c in enumerate(others)})
        column = [booth_rows(rng, top & 0xFFFF) for top in tops]
        for (table, cls), row in rows.items():
            for pos in range(taps):
                if pos == 0:
                    g = [column[j][row] for j in range(taps)]
                else:
                    g = [int(v) for v in rng.integers(COEFFICIENT_MIN, COEFFICIENT_MAX + 1, taps)]
                base = coefficients.set_word(cls, phase, pos)
                for j, value in enumerate(g):
                    word = base + j // coefficients.COEFFICIENTS_PER_WORD
                    shift = 16 * (j % coefficients.COEFFICIENTS_PER_WORD)
                    words[table][word] |= (value & 0xFFFF) << shift
    return words


def full_scale_tones(params, taps, signs, window, m, rng):
    """Tones at full scale that drive the interior estimates at m and m + 1
    of ports 0 and 2 towards saturation: antenna 0 up and antenna 1 down in
    I, antennas 2 and 3 likewise in Q. A few tones on each antenna are
    random, so that the despread samples are not all on the axes."""
    a, b = ingest.reference_signs(params.reference_bits())
    reference = a - 1j * b
    i = np.zeros((4, TONES), dtype=np.int64)
    q = np.zeros((4, TONES), dtype=np.int64)
    for comb in range(2):
        weights = interior_weights(taps, m + comb, comb, signs, window) * reference
        for antenna in range(4):
            u = weights * (1 if antenna % 2 == 0 else -1) * (1 if antenna < 2 else -1j)
            k = np.arange(comb, TONES, 2)
            i[antenna, k] = np.where(u.real > 0, TONE_MAX, TONE_MIN)
            q[antenna, k] = np.where(u.imag < 0, TONE_MAX, TONE_MIN)
    loose = rng.integers(0, TONES, (4, 8))
    for antenna in range(4):
        i[antenna, loose[antenna]] = rng.integers(TONE_MIN, TONE_MAX + 1, 8)
        q[antenna, loose[antenna]] = rng.integers(TONE_MIN, TONE_MAX + 1, 8)
    return ingest.tone_word(i, q), 0


def coefficient_tables(rng, taps):
    """The tables of the coefficients case, and what its full-scale symbols need."""
    pre, post = SATURATING_WINDOW
    window = window_map(0, pre, post)
    signs, m = full_scale_signs(taps, window)
    return booth_tables(rng, taps, signs), (signs, m, window)


def coefficients_case(rng, taps, tables, full_scale):
    # the eight table and class pairs over random full-range tables, two of
    # them at full scale, thresholds in every order, and last a pair of
    # symbols with the same tones whose DMRS_ID differs, for a write racing
    # the header
    signs, m, window = full_scale
    pre, post = SATURATING_WINDOW

    def saturating(params):
        return full_scale_tones(params, taps, signs, window, m, rng)

    settings = [
        dict(slot=0, symbol=2, n_id=0x2468, crb_offset=7, pre=16, post=80),
        dict(slot=4, symbol=9, n_id=0x9ABC, n_scid=1, crb_offset=301, pre=30, post=60),
        dict(slot=7, symbol=0, n_id=0x0F0F, crb_offset=44, pre=5, post=120),
        dict(slot=19, symbol=13, n_id=0xFFFE, n_scid=1, crb_offset=0, pre=pre, post=post),
        dict(slot=11, symbol=6, n_id=0x5555, crb_offset=511, pre=40, post=40),
        dict(slot=2, symbol=12, n_id=0x0001, n_scid=1, crb_offset=128, pre=0, post=100),
        dict(slot=16, symbol=3, n_id=0xC3C3, crb_offset=63, pre=pre, post=post),
        dict(slot=9, symbol=7, n_id=0x7E57, n_scid=1, crb_offset=255, pre=12, post=90),
    ]
    spreads = (30.0, 300.0, 1000.0, None, 100.0, 30.0, None, 1500.0)
    offsets = (0.0, -150.0, 200.0, 0.0, 60.0, -40.0, 0.0, 100.0)
    # rank of THRESHOLD0 to THRESHOLD2 among the ascending thresholds
    orders = ((2, 1, 0), (1, 0, 2), (0, 2, 1), (0, 1, 2), (1, 2, 0), (0, 1, 2), (2, 0, 1), (2, 0, 1))
    plans = []
    for (table, cls), setting, spread, offset in zip(COMBINATIONS, settings, spreads, offsets):
        params = SymbolParams(table=table, **setting)
        plans.append((params, saturating if spread is None else spread, offset, STRONG_AMPLITUDE))
    race = dict(slot=13, symbol=4, crb_offset=19, pre=10, post=70, table=1)
    plans.append((SymbolParams(n_id=0x1357, **race), 300.0, 0.0, STRONG_AMPLITUDE))
    symbols = build(rng, taps, tables, plans,
                    lambda index, metrics: (0, 0, 0) if index >= len(COMBINATIONS)
                    else ordered_thresholds(metrics[index], COMBINATIONS[index][1], 6, orders[index]))
    for index, (params, _, result) in enumerate(symbols[:len(COMBINATIONS)]):
        if (params.table, result.cls) != COMBINATIONS[index]:
            raise ValueError(f"symbol {index} has table {params.table} and class {result.cls}, "
                             f"not {COMBINATIONS[index]}")

    # the racing write's value: other N_ID bits in both fields of c_init
    first, tones, first_result = symbols[-1]
    second = SymbolParams(n_id=0x0ACA, thresholds=first.thresholds, **race)
    second_result = estimator.estimate_symbol(tones, second, tables, taps)
    if second_result.cls != first_result.cls:
        raise ValueError(f"the racing symbols have classes {first_result.cls} and {second_result.cls}")
    print(f"  symbol {len(symbols)}: the tones of symbol {len(symbols) - 1} with N_ID {second.n_id:#x}, "
          f"class {second_result.cls}")
    symbols.append((second, tones, second_result))
    return symbols


CASES = {
    "workload": (workload, 1001),
    "edges": (edges, 1002),
    "enables": (enables, 1003),
    "registers": (registers, 1004),
    "single": (single, 1005),
    "resets": (resets, 1006),
    "coefficients": (coefficients_case, 1007, coefficient_tables),
}


def generate(out, package):
    taps = cases.read_taps(package)
    designed = coefficients.design_tables(taps)
    print(f"TAPS {taps}")
    for name, (maker, seed, *table_maker) in CASES.items():
        print(f"case {name}")
        rng = np.random.default_rng(seed)
        if table_maker:
            tables, full_scale = table_maker[0](rng, taps)
            symbols = maker(rng, taps, tables, full_scale)
        else:
            tables = designed
            symbols = maker(rng, taps, tables)
        cases.write_case(os.path.join(out, name), taps, tables, symbols)


def main():
    parser = argparse.ArgumentParser(description="Writes the test cases of tests/cases.")
    parser.add_argument("--out", default=os.path.join(ROOT, "tests", "cases"))
    parser.add_argument("--package", default=os.path.join(ROOT, "rtl", "ce_pkg.sv"))
    args = parser.parse_args()
    generate(args.out, args.package)


if __name__ == "__main__":
    main()
