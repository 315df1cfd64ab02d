#!/usr/bin/env python3
import argparse
import os
import sys

# one BLAS thread keeps the runs within the machine's share
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")

import numpy as np  # noqa: E402

MODEL = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(MODEL)
sys.path.insert(0, MODEL)

from shuksan_model import cases, channel, coefficients, estimator  # noqa: E402
from shuksan_model.estimator import SymbolParams  # noqa: E402

NORMAL_AMPLITUDE = 500.0
STRONG_AMPLITUDE = 1100.0
SNR_DB = 30.0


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


def build(rng, taps, tables, plans, thresholds_for):
    """Runs each planned symbol, then sets its thresholds from the metrics."""
    drafts = []
    for params, spread_ns, offset_ns, amplitude in plans:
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


CASES = {
    "workload": (workload, 1001),
    "edges": (edges, 1002),
    "enables": (enables, 1003),
    "registers": (registers, 1004),
    "single": (single, 1005),
}


def generate(out, package):
    taps = cases.read_taps(package)
    tables = coefficients.design_tables(taps)
    print(f"TAPS {taps}")
    for name, (maker, seed) in CASES.items():
        print(f"case {name}")
        symbols = maker(np.random.default_rng(seed), taps, tables)
        cases.write_case(os.path.join(out, name), taps, tables, symbols)


def main():
    parser = argparse.ArgumentParser(description="Writes the test cases of tests/cases.")
    parser.add_argument("--out", default=os.path.join(ROOT, "tests", "cases"))
    parser.add_argument("--package", default=os.path.join(ROOT, "rtl", "ce_pkg.sv"))
    args = parser.parse_args()
    generate(args.out, args.package)


if __name__ == "__main__":
    main()
