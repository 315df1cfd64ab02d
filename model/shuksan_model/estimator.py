from dataclasses import dataclass

import numpy as np

from . import coefficients, fft, gold, ingest, interp, window
from .dse import dse_class

ANTENNAS = 4
PORTS = 4
COMB_TONES = 228
THRESHOLD_MAX = 0xFFFF


@dataclass
class SymbolParams:
    slot: int
    symbol: int
    n_id: int
    n_scid: int = 0
    crb_offset: int = 0
    port_enable: int = 0xF
    pre: int = 8
    post: int = 64
    thresholds: tuple = (0, 0, 0)
    table: int = 0

    def check(self):
        if not 0 <= self.pre <= 127 or not 1 <= self.post <= 128 or self.pre + self.post > 128:
            raise ValueError(f"window pre {self.pre} post {self.post} is refused by WINDOW")
        if not 0 <= self.crb_offset < 512:
            raise ValueError(f"CRB_OFFSET {self.crb_offset} leaves 9 bits")
        if not 0 <= self.n_id < 1 << 16 or self.n_scid not in (0, 1):
            raise ValueError("DMRS_ID out of range")
        if not 0 <= self.slot < 20 or not 0 <= self.symbol < 14:
            raise ValueError("slot or symbol out of range")

    def cinit(self):
        return gold.c_init(self.slot, self.symbol, self.n_id, self.n_scid)

    def reference_bits(self):
        return gold.gold_bits(self.cinit(), self.crb_offset, 2 * COMB_TONES)


@dataclass
class SymbolResult:
    words: np.ndarray
    estimates: np.ndarray
    x: np.ndarray
    cir: np.ndarray
    cls: int


def antenna_transforms(banks, port_enable, pre, post, peaks=None):
    """Impulse responses (2, 256, 2) in natural order, and X(m) of each port."""
    responses = [fft.inverse(banks[comb], peaks) for comb in range(2)]
    x = np.zeros((PORTS, COMB_TONES, 2), dtype=np.int64)
    for port in range(PORTS):
        if (port_enable >> port) & 1:
            reads = window.window_read(responses[port // 2], port, pre, post)
            x[port] = fft.forward(reads, peaks)[:COMB_TONES]
    cir = np.stack([window.natural_order(r) for r in responses])
    return cir, x


def estimate_banks(banks, params, tables, taps, peaks=None):
    """The chain from the ingest buffers of all four antennas to est_data."""
    cir = np.zeros((ANTENNAS, 2, fft.POINTS, 2), dtype=np.int64)
    x = np.zeros((PORTS, ANTENNAS, COMB_TONES, 2), dtype=np.int64)
    for antenna in range(ANTENNAS):
        cir[antenna], x[:, antenna] = antenna_transforms(
            banks[antenna], params.port_enable, params.pre, params.post, peaks)

    cls = dse_class(cir, params.port_enable, params.pre, params.post, tuple(params.thresholds))
    sets = coefficients.coefficient_sets(tables[params.table], cls, taps)

    estimates = np.zeros((PORTS, ANTENNAS, COMB_TONES, 2, 2), dtype=np.int64)
    words = np.zeros((PORTS, ANTENNAS, COMB_TONES), dtype=np.uint64)
    for port in range(PORTS):
        if not (params.port_enable >> port) & 1:
            continue
        for antenna in range(ANTENNAS):
            estimates[port, antenna] = interp.interpolate(x[port, antenna], port // 2, sets, taps)
            words[port, antenna] = interp.pack(estimates[port, antenna])
    return SymbolResult(words, estimates, x, cir, cls)


def estimate_symbol(tones, params, tables, taps, peaks=None):
    """tones holds the 24-bit words of each antenna, shape (4, 456)."""
    params.check()
    bits = params.reference_bits()
    banks = np.stack([ingest.despread(tones[a], bits) for a in range(ANTENNAS)])
    return estimate_banks(banks, params, tables, taps, peaks)


def subcarrier_estimates(result):
    """Complex estimates by subcarrier, shape (4 ports, 4 antennas, 456)."""
    e = result.estimates
    z = e[..., 0] + 1j * e[..., 1]
    return z.reshape(PORTS, ANTENNAS, 2 * COMB_TONES)


def spread_metric(cir, port_enable, pre, post):
    """The smallest THRESHOLD0 that the symbol's delay spread does not exceed.

    Found by bisection over the estimator's class decision, so it holds
    whatever units the estimator compares in. Returns THRESHOLD_MAX + 1 if
    the spread exceeds every threshold.
    """
    def exceeds(threshold):
        return dse_class(cir, port_enable, pre, post, (threshold, THRESHOLD_MAX, THRESHOLD_MAX)) > 0

    if exceeds(THRESHOLD_MAX):
        return THRESHOLD_MAX + 1
    low, high = -1, THRESHOLD_MAX
    while high - low > 1:
        middle = (low + high) // 2
        if exceeds(middle):
            low = middle
        else:
            high = middle
    return high
