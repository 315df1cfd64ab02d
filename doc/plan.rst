Shuksan-CE plan
===============

Shuksan-CE is the uplink DMRS channel estimator of a four-antenna small-cell
baseband SoC. It serves a 15 MHz NR carrier at 30 kHz spacing, which has 456
subcarriers, with single-symbol type 1 DMRS. Comb 0 (even subcarriers)
carries ports 0 and 1, comb 1 (odd subcarriers) carries ports 2 and 3, and
each comb has 228 tones per DMRS symbol. For each DMRS symbol the block
delivers 16 streams (four antennas by four ports) of 456 subcarrier estimates.

The block is built in IHP SG13G2 at 140 MHz as four hardened antenna
partitions (``ce_antenna``, instances ``u_ant0`` to ``u_ant3``) and a top
level (``shuksan_ce``). A sky130 netlist of the same RTL is kept as a
synthesized reference at 90 MHz. Ports and registers are specified in the
Shuksan-CE interface.

Data flow
---------

Each partition takes its antenna's tones, removes the QPSK reference, and
writes the two combs into the ingest buffers I0 and I1. When all four
partitions hold a complete symbol, each runs an inverse transform per comb
into the delay domain, streams the impulse response taps to the top's
delay-spread estimator, and runs a forward transform per enabled port over a
delay window around that port's position. The top picks a coefficient class
from the delay spread, loads the class's coefficient sets into the
interpolator, and streams each antenna and port through the interpolator,
which fills every subcarrier, to the estimate port.

Number formats
--------------

Samples are complex, with a signed I and Q of the same width. A memory word
holds one sample, I in bits 31:16 and Q in bits 15:0. Rounding is always to
nearest with ties towards positive infinity, written rnd(x / 2^s) and
computed as (x + 2^(s-1)) >> s with an arithmetic shift. Saturation is
written sat16.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
   * - Tone I and Q
     - 12-bit signed
   * - Despread sample I and Q
     - 13-bit signed, stored sign-extended to 16 bits
   * - Transform samples, impulse response taps and estimates
     - 16-bit signed
   * - Twiddle factors
     - 16-bit signed, 2^14 = 1.0
   * - Interpolator coefficients
     - 16-bit signed, 2^14 = 1.0

Reference sequence
------------------

The reference of tone k uses the pseudo-random sequence c(n) of TS 38.211
section 5.2.1, with the initialisation of section 6.4.1.1.1 for PUSCH DMRS:

    c_init = (2^17 (14 n_s + l + 1)(2 N_ID + 1) + 2 N_ID + n_SCID) mod 2^31

where n_s is ``tone_slot``, l is ``tone_symbol``, and N_ID and n_SCID come
from ``DMRS_ID``. Because 2 N_ID + n_SCID is below 2^17, c_init is the low 14
bits of (14 n_s + l + 1)(2 N_ID + 1) above bit 17, joined to 2 N_ID +
n_SCID in bits 16:0.

The sequence for the carrier starts at

    N = 1600 + 12 CRB_OFFSET

because each common resource block holds six tones of each comb and uses
twelve sequence bits. The top computes, once per symbol, the two Gold
registers at that point, sym_gold_x1[i] = x1(N + i) and sym_gold_x2[i] =
x2(N + i) for i = 0 to 30, and broadcasts them with ``sym_start``. Each
partition's ``ce_gold`` runs the two registers forward from there, so that
c(j) = x1(N + j) xor x2(N + j).

The jump over N steps uses precomputed powers of two. When ``CRB_OFFSET``
is written, the register file computes r1(x) = x^N mod p1(x) and r2(x) = x^N
mod p2(x), with p1(x) = x^31 + x^3 + 1 and p2(x) = x^31 + x^3 + x^2 + x + 1,
by square-and-multiply over the 13 bits of N, and from r1 the register x1 at
N, since x1 starts from a fixed value. The write is acknowledged only after
both are ready, so a symbol always sees a consistent pair. At each
``tone_start`` the top extends c_init to the 61 bits x2(0) to x2(60) and
forms x2(N + i) as the parity of r2 and bits i to i + 30, eight values a
cycle.

Ingest
------

Tone k (0 to 455) belongs to comb k mod 2 at address m = k div 2. With a(m) =
1 - 2 c(2m) and b(m) = 1 - 2 c(2m + 1), the reference is r(m) = (a + jb) /
sqrt(2), the same for both combs. The partition multiplies the tone y = I +
jQ by sqrt(2) times the conjugate of the reference:

    I' = a I + b Q
    Q' = a Q - b I

This is one adder or subtractor for each component, and the result is exact
in 13 bits. The sqrt(2) gain is taken into the transform scaling below. The
sample is written to address m of I0 or I1.

Transform
---------

``ce_fft`` is a 256-point radix-4 transform with four stages. Each stage
reads every address once and writes every address once, one read and one
write a cycle, and starts only after the previous stage's last write. The
first stage reads the source bank and writes the destination bank, and the
later stages work in place in the destination.

A stage works on butterflies of four samples at indices base + j + i q, for
i = 0 to 3, with span q. The butterfly is

    A = x0 + x2, B = x0 - x2, C = x1 + x3, D = x1 - x3
    y0 = A + C, y2 = A - C, y1 = B - s j D, y3 = B + s j D

with s = +1 for the forward transform and s = -1 for the inverse. The
twiddle factor W(k) has I = round(2^14 cos(2 pi k / 256)) and Q = -s
round(2^14 sin(2 pi k / 256)), so that it approximates exp(-s j 2 pi k /
256), with round() to nearest and ties away from zero. Complex products are
formed exactly before any rounding.

The inverse transform is decimation in frequency. Its input is in natural
order, and addresses 228 to 255 of an ingest buffer are read as zero. Stage
t = 0 to 3 has span q = 4^(3 - t). Output i of the butterfly at offset j is

    y_i W(i j 4^t) rounded as rnd(y_i W / 2^(14 + e_t))

with the shifts e = (2, 1, 1, 1). The output is in digit-reversed order:
address a holds delay index n where a is n with its four base-4 digits
reversed.

The forward transform is decimation in time. It reads digit-reversed input
and writes natural order. Stage t has span q = 4^t. Input i of the butterfly
at offset j is first multiplied by the twiddle and rounded, x_i =
rnd(x_i W(i j 4^(3 - t)) / 2^14), and the butterfly outputs are then rounded
as rnd(y_i / 2^f_t) with f = (1, 1, 1, 1).

These shifts are chosen so that a full-scale input cannot overflow. The
despread sample has a magnitude of at most 2^12, so a stage of the inverse
transform at most quadruples the bound and the last one is bounded by 228 x
2^12 / 2^5 = 29,184. By Parseval the impulse response then has an energy of
at most 256 x 228 x 2^24 / 2^10, an L2 norm of 30,925. Each output of forward
stage t is a 4^(t+1)-point transform of part of the windowed response divided
by 2^(t+1), so by the Cauchy-Schwarz inequality it is bounded by that norm,
below 32,767.

The complete chain maps a noise-free tone y = H r to the estimate X = H /
sqrt(2) in the same units. Rounding adds about 0.6 LSB of noise at the
output.

Window
------

The forward transform of port p reads the impulse response of comb p div 2.
The window is applied on the first stage's reads. Port 2c (cover code +1 +1)
lies at delay 0 and port 2c + 1 (cover code +1 -1) at delay 128. For an odd
port the read address has bit 1 inverted, which moves the response by 128 so
that the port lies at delay 0, and which stays inside one radix-4 group. A
sample at delay index n is kept if n < post or n >= 256 - pre, and read as
zero otherwise, with pre + post at most 128.

Memory schedule
---------------

``ce_antenna_seq`` runs the steps below. A step starts when its banks are
free, never on a fixed time. The forward transform of a port disabled for the
symbol is skipped and its bank released at once. With t = 0 at the commit and
T = 1,100 cycles a transform:

.. list-table::
   :header-rows: 1

   * - Step
     - Transform
     - Reads
     - Writes
     - Ready by
   * - S1
     - inverse, comb 0
     - I0
     - W (h0)
     - 1,100
   * - S2
     - inverse, comb 1
     - I1
     - I0 (h1)
     - 2,200
   * - S3
     - forward, port 0
     - W, window at 0
     - I1
     - 3,300
   * - S4
     - forward, port 1
     - W, window at 128
     - W
     - 4,400
   * - S5
     - forward, port 2, once port 0 has left I1
     - I0, window at 0
     - I1
     - about 5,500
   * - S6
     - forward, port 3, once port 1 has left W
     - I0, window at 128
     - W
     - about 6,600

S1 needs W free of the previous symbol's port 1 and 3 results. I0 is free for
the next ingest after the first stage of S6 (or when S6 and S5 are skipped,
after S4), and I1 after port 2 has left it. A read and a write of one address
in the same cycle are never scheduled. The read data is captured in flops
beside the macro's pins, so a bank read takes two cycles before the datapath
sees it.

Delay-spread estimator
----------------------

``ce_dse`` has one lane for each partition. A lane accumulates, over the
taps of both combs that lie in the window of an enabled port, the tap power
and the power weighted by the tap's delay and by its squared delay. The
delay d of a tap is its offset from the port's position, from -pre to post -
1. After the last tap of all four partitions the estimator compares the
delay spread against ``THRESHOLD0`` to ``THRESHOLD2``, and the class is the
number of thresholds exceeded. Its products use the logarithmic multiplier of
"Design of Low-Power Approximate Logarithmic Multipliers with Improved
Accuracy" (section 3, Algorithm 1), because only a class index depends on
them.

Interpolator
------------

``ce_interp`` takes the 228 estimates X(m) of one stream and gives, for
each m, the subcarriers 2m and 2m + 1. On comb 0 subcarrier 2m is the tone's
own (smoothing) and 2m + 1 is its neighbour (interpolation). On comb 1 it is
the other way round. TAPS real coefficients are applied. X(m) outside 0 to
227 is zero.

For comb 0 with h0 = TAPS / 2 - 1:

    Z_phase(m) = sum over j of g[phase, pos(m)][j] X(m - h0 + j)

For comb 1 the band is mirrored, m' = 227 - m, and

    Z_phase(m) = sum over j of g[phase, pos(m')][j] X(m + h0 - j)

for j = 0 to TAPS - 1. Each output component is sat16(rnd(Z / 2^14)). The
position pos(m) is 0 in the interior, 1 + m for m < h0 (left edge), and
TAPS - 1 - (227 - m) for m > 227 - (TAPS - 1 - h0) (right edge).

Coefficient tables
------------------

Each table holds 256 words of 64 bits, with coefficient 4w + i in bits 16 i
+ 15 to 16 i of word w. Class c uses words 32 c to 32 c + 31. Set (phase,
pos), with phase 0 for the tone's own subcarrier and 1 for its neighbour,
starts at word 32 c + 2 (8 phase + pos) and holds coefficients j = 0 to
TAPS - 1 there. Words 128 to 255 are not used.

After the class decision of a symbol, and once the interpolator has finished
the previous symbol's last estimate, all 2 TAPS sets of the class are read
into registers, so that the table is never read during a stream.

Throughput and latency
----------------------

Per symbol the interpolator needs 16 streams of about 240 cycles, about 3,840
cycles, and the output carries 3,648 transfers of two estimates. The
partitions' transforms take about 6,600 cycles after the commit. With no
backpressure the last estimate leaves about 7,600 cycles after the last tone,
against the limit of 14,500. The next symbol's first tone comes at least
7,500 cycles after the last one.
