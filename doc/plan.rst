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
     - -4,096 to 4,096, stored sign-extended to 16 bits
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

This is one adder or subtractor for each component. The result lies from
-4,096 to 4,096, so it needs 14 bits, because I = Q = -2,048 with a = b = -1
gives 4,096. The sqrt(2) gain is taken into the transform scaling below. The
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
sqrt(2) in the same units.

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

``ce_dse`` estimates the rms delay spread of a symbol's channel from the
impulse response taps that the four partitions send on their ``cir_`` ports,
and gives a coefficient class from 0 to 3. The class is the number of the
thresholds ``THRESHOLD0`` to ``THRESHOLD2`` that the spread exceeds, whatever
their order. The estimator has one lane for each partition, and each lane
takes one tap a cycle with no ready. The lanes add into three accumulators:
the power P0, the power weighted by the delay P1, and the power weighted by
the squared delay P2, over both combs and the windows of the enabled ports.
The spread is then compared with each threshold without a divider. Every
product uses the approximate multiplier below, because only a class index
depends on it, and the reference model's ``dse_class`` computes the same
class bit for bit.

Approximate multiplier
~~~~~~~~~~~~~~~~~~~~~~

``ce_logmul`` is the multiplier of "Design of Low-Power Approximate
Logarithmic Multipliers with Improved Accuracy", section 3, Algorithm 1,
with an exact final adder, for two unsigned operands of WIDTH bits. With
A = 2^k1 + q1 and B = 2^k2 + q2, where q1 < 2^k1 and q2 < 2^k2, it gives

    L(A, B) = 2^(k1 + k2) + 2^k1 q2 + 2^k2 q1 + 2^(m1 + m2 + 1)

where 2^m1 and 2^m2 are the leading ones of q1 and q2. Only the product q1
q2 is approximated. The zero flags of the priority encoders make L(A, B)
zero when A or B is zero, and remove the last term when q1 or q2 is zero,
where q1 q2 is zero exactly. The result has 2 WIDTH bits. It differs from
the exact product by 2^(m1 + m2) (2 - x1 x2) with 1 <= x1 x2 < 4, a relative
error between -1/8 and +1/9. Every product below except the tap power has
operands with a known leading one, so that 2^(k1 + k2) <= L(A, B) <
2^(k1 + k2 + 2) and a product is renormalized by a choice of two positions.

Tap arithmetic
~~~~~~~~~~~~~~

A tap of comb c at delay index n (0 to 255) with the 16-bit samples I and Q
is taken through the steps below. All quantities are integers, and floor()
rounds towards minus infinity.

1. Window. For j = 0 and 1, with r = n xor 128 j, the tap lies in the window
   of port 2c + j if that port is enabled and r < post or 255 - r < pre. Its
   delay is d = r for r < 128 and d = r - 256 otherwise, from -pre to
   post - 1. Since pre + post <= 128, at most one port holds the tap. Port
   2c would take it if both did. A tap in no window is not counted.
2. Magnitudes. a = I for I >= 0 and a = -I - 1 otherwise, which is the ones'
   complement in 15 bits, and b likewise from Q. A tap with (a or b) < 16 is
   not counted.
3. Common shift. s = floor(log2(a or b)) - 4, from 0 to 10, and a' =
   floor(a / 2^s) and b' = floor(b / 2^s), of 5 bits each.
4. Power. u = L(a', a') + L(b', b') with WIDTH 5, from 256 to 1,728. With h
   = floor(log2 u), the power mantissa is m0 = floor(u / 2^(h - 5)), from 32
   to 63, and its exponent is X0 = 2 s + h - 5.
5. Delay. For d other than 0, k = floor(log2 abs(d)) and md = abs(d) 2^(6 - k),
   from 64 to 127, which is exact.
6. Weighted powers. v = L(m0, md) with WIDTH 7, h1 = floor(log2 v), which is
   11 or 12, m1 = floor(v / 2^(h1 - 5)) and X1 = X0 + k + h1 - 11. Then w =
   L(m1, md), h2 = floor(log2 w), m2 = floor(w / 2^(h2 - 5)) and X2 = X1 + k
   + h2 - 11.
7. Terms. C0 = floor(m0 2^(X0 - 8)), C1 = sign(d) floor(m1 2^(X1 - 14)) and
   C2 = floor(m2 2^(X2 - 20)). C1 and C2 are zero for d = 0.

The tap's power is about m0 2^X0, and m1 2^X1 and m2 2^X2 are about that
power times abs(d) and times d^2.

Accumulators
~~~~~~~~~~~~

The terms of the counted taps of a symbol, on both combs and all four lanes,
are summed in any order:

.. list-table::
   :header-rows: 1

   * - Accumulator
     - Sum
     - Format
     - Weight of the LSB
   * - A0
     - C0
     - 26 bits, modulo 2^26
     - 2^8 power
   * - A1
     - C1
     - 28-bit two's complement, modulo 2^28
     - 2^14 power times taps
   * - A2
     - C2
     - 28 bits, modulo 2^28
     - 2^20 power times square taps

The Transform section bounds the power of one comb's impulse response by
956,301,312. Since L overestimates by at most 1/9 and abs(d) <= 127, the
accumulators then stay within A0 < 2^25, abs(A1) < 2^27 and A2 < 2^28 and never
wrap. Taps beyond that bound wrap them and give an undefined class.

Decision
~~~~~~~~

A threshold T is exceeded when 64 tau^2 > T, where tau is the rms delay
spread in delay taps. That is 2^6 (P0 P2 - P1^2) > T P0^2, or in the
accumulators 2^18 (A0 A2 - A1^2) > T A0^2, and it is evaluated with 8-bit
mantissas. For x > 0 let g(x) = floor(log2 x) - 7 and m(x) = floor(x /
2^g(x)), a left shift when g(x) < 0, and let F(p, e) = floor(p 2^min(e,
10)). With B1 = A1 for A1 >= 0 and B1 = -A1 - 1 otherwise, and every L of
WIDTH 8:

    X = F(L(m(A0), m(A2)), g(A2) - g(A0) + 4), or 0 if A2 = 0
    Y = F(L(m(B1), m(B1)), 2 g(B1) - 2 g(A0) + 4), or 0 if B1 = 0
    D = X - Y
    S = L(m(A0), m(A0))
    Z = F(L(m(T), m(S)), g(T) + g(S) - 14), or 0 if T = 0

The threshold is exceeded if D > Z. D and Z are the two sides of the
comparison divided by 2^(2 g(A0) + 14). A counted tap has C1 < 8 C0 and C2 <
16 C0, so for accumulators within the bound the exponent of F never exceeds
10. If A0 = 0 the class is 0.

Threshold units
~~~~~~~~~~~~~~~

``THRESHOLDn`` is the square of the rms delay spread in units of 1/64 square
delay taps, T = 64 tau^2. A delay tap is 1 / (256 x 60 kHz) = 65.1 ns, so a
spread of tau_ns nanoseconds needs T = 64 (tau_ns / 65.1)^2, about tau_ns^2
/ 66.2. The largest value, 65,535, is a spread of 32 taps (2.08 us).

.. list-table::
   :header-rows: 1

   * - rms delay spread
     - ``THRESHOLDn``
   * - 30 ns
     - 14
   * - 100 ns
     - 151
   * - 300 ns
     - 1,359
   * - 1,000 ns
     - 15,100

The estimate is the spread of the taps inside the port windows, and it is
larger than the channel's own spread. The 28 empty points at the band edge
spread every path over its neighbouring taps, the noise of every tap in a
window adds in proportion to d^2, and a wider window collects more of both.
Thresholds are therefore chosen for the window in use, for example with the
model's ``dse_class`` on channels of the wanted spreads.

The approximate products add their own error. In the model's tests, two
equal taps D apart, whose spread is D / 2, are classed between 0.75 D / 2 and
1.3 D / 2. P0 P2 and P1^2 come from different products, so the difference
loses accuracy when the mean delay is large compared with the spread. A
single tap at delay d0 reads as a spread of up to d0^2 / 8 square taps
(model test ``test_single_tap_away_from_the_port_reads_as_a_spread``), and a
class is therefore reliable only while the channel's mean delay stays near
the port's position.

Sequence
~~~~~~~~

``start``, given at the commit of a symbol, clears the accumulators and arms
the four lanes. The symbol's port enables, window and thresholds are held
from then until ``class_valid``. A lane counts taps only while it is armed, and
its ``cir_last`` tap disarms it, so taps that arrive at other times are
ignored. When all four lanes are disarmed and their pipelines are empty, the
three accumulators are normalized in place in 27 cycles, and the decision
takes 10 cycles on one shared L of WIDTH 8, which forms all six products.
``class_valid`` and ``class_index`` then come in the 47th cycle after the
cycle of the last ``cir_last``, within the limit of 64.

A tap reaches the accumulators 10 cycles after it arrives, and a start must
come at least 9 cycles after the last counted tap. An earlier start may
count that tap into the new symbol. A start during an estimate abandons it
without ``class_valid``. Neither happens
in operation, because a commit follows the previous symbol's last tap by
thousands of cycles.

The lanes, sums, accumulators and decision run on a clock from
``ce_clock_gate``, with its test enable on ``scan_en``, which is enabled by
a start, by taps in flight and during the normalization and the decision.
The sequence and the outputs run on ``core_clk``.

Interpolator
------------

``ce_interp`` takes the 228 estimates X(m) of one stream and gives, for
each m, the subcarriers 2m and 2m + 1. On comb 0 subcarrier 2m is the tone's
own (smoothing) and 2m + 1 is its neighbour (interpolation). On comb 1 it is
the other way round. TAPS real coefficients are applied, and TAPS is 4.
X(m) outside 0 to 227 is zero.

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
TAPS - 1 there. With TAPS at 4, coefficient j of a set is in bits 16 j + 15
to 16 j of the set's first word, and its second word is not used. Words 128
to 255 are not used.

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

Interpolator rate
~~~~~~~~~~~~~~~~~

The interpolator takes one input a cycle. A lower rate with its products
shared does not meet the bank schedule under the worst legal tone contract.
A symbol may end its tones 5,300 cycles after its ``tone_start`` (the
window rule of the Shuksan-CE interface, section Tone contract), and the
next ``tone_start`` may follow 12,500 cycles after the first. The next
symbol is decided nine cycles after its header, 7,209 cycles after the last
tone. By then each partition must have freed I0 and I1 for the next ingest.
I1 is free once port 2 has left it, and I0 after the first stage of S6,
which waits until port 1 has left W. Ports 0 to 2 of every antenna, 12 of
the 16 streams, must therefore have left the banks within 7,209 cycles of
the last tone.

The first of them, port 0, is ready 3,300 cycles after the commit (S3), so
the 12 streams of about 240 inputs must pass the interpolator in at most
3,909 cycles. That needs at least 2,880 / 3,909 = 0.74 inputs a cycle even
with no gap between streams. At one input a cycle the order port 0, port 1,
then port 2 of the four antennas ends at about 6,320 cycles, since S5 of the
last antenna is ready at 5,360, which leaves about 890 cycles. At half an
input a cycle the same order ends at about 9,060 cycles.

Without the window rule nothing bounds how late a symbol's first tone may
come. A symbol whose tones run from 7,000 to 12,000 cycles after its header
leaves the next one 509 cycles to its decision, and that symbol is dropped.

The 16 products of 16 by 16 bits a cycle therefore stay, and they hold
most of the top's own logic. The top's size in the plan is the measured one
(Sizes and margins).

Floorplan
---------

The block is hardened in two levels. The antenna partition ``ce_antenna``
is built once, with its three two-port macros, and placed four times in the
top level ``shuksan_ce``, which adds the two coefficient tables and the
top's own logic. Both levels are rectangles whose sizes follow from their
synthesized area, as derived under Sizes and margins. Placement rows are
3.78 um high and sites 0.48 um wide, and the scripts round every position
to them.

Partition
~~~~~~~~~

The three macros stand in one column along the partition's west core edge,
which becomes its outer edge in the top level. Each macro has all its pins
on one long edge, so the column is arranged to turn every pin row towards
a channel between two macros.

.. list-table::
   :header-rows: 1

   * - Macro
     - Instance
     - Place in the column
     - Orientation
     - Pins face
   * - I0
     - ``u_banks/u_ram_i0/u_macro``
     - top, against the core's north edge
     - R0
     - down, channel A
   * - W
     - ``u_banks/u_ram_w/u_macro``
     - middle
     - MX
     - up, channel A
   * - I1
     - ``u_banks/u_ram_i1/u_macro``
     - bottom, on the core's south edge
     - MX
     - up, channel B

Channel A, between W and I0, serves two pin rows and channel B, between I1
and W, serves one. Of the height that the three macros leave free, channel B
gets two fifths, rounded down to whole rows, and W is placed on the next
row above it. I0 takes the highest row at which it fits, and channel A gets
the rest. In R02 channel B is 101.17 um and channel A 142.75 um high,
measured between the macros' edges. The macros are locked, and rows stop
10 um from every macro (``MACRO_KEEPOUT_UM``), so no cell sits against a
macro's side or in front of its pins.

The signal pins lie on the south edge east of the column, on Metal4. The row
starts 20 um east of the column's keep-out and ends 20 um short of the core's
east edge. The pins are spread evenly over it in the groups below, from west
to east, with one empty pitch between groups and the bits of each bus in
ascending order. The pitch is a whole number of sites.

.. list-table::
   :header-rows: 1

   * - Group
     - Ports
   * - tones
     - ``tone_valid``, ``tone_data[23:0]``
   * - symbol header
     - ``sym_start``, ``sym_accept``, ``sym_commit``, ``sym_discard``,
       ``sym_gold_x1[30:0]``, ``sym_gold_x2[30:0]``
   * - symbol context
     - ``cfg_port_enable[3:0]``, ``cfg_window_pre[6:0]``,
       ``cfg_window_post[7:0]``
   * - clock, reset and test
     - ``core_rst_n``, ``core_clk``, ``test_mode``, ``scan_en``,
       ``scan_in[3:0]``, ``scan_out[3:0]``
   * - readback stream
     - ``rd_request``, ``rd_port[1:0]``, ``rd_credit``, ``rd_valid``,
       ``rd_last``, ``rd_data[31:0]``
   * - impulse response taps
     - ``cir_valid``, ``cir_comb``, ``cir_last``, ``cir_index[7:0]``,
       ``cir_data[31:0]``
   * - status
     - ``stat_ingest_ready``, ``stat_ingest_done``, ``stat_port_ready[3:0]``

The power grid has Metal1 rails along the rows and TopMetal1 straps 2.2 um
wide, which run north to south over the whole partition and reach its
boundary. VDD and VSS straps alternate 38.4 um apart, a pitch of 76.8 um
for each net (``STRAP_PITCH_UM``), and the straps lie symmetric about the
core's centre line, so that a mirrored partition has its straps on the same
columns as one placed as drawn. The TopMetal1 straps are the partition's
``VDD`` and ``VSS`` pins. The macros' supplies are upright Metal4 bars, which
the cell grid does not reach, so a grid over each macro adds Metal5 straps
2.0 um wide at a pitch of 12.0 um that cross the bars and join the TopMetal1
straps above. Metal5 elsewhere is left to signals. Signals are routed on
Metal2 to Metal5, and Metal1 holds the cells' pins and the rails. With
Metal2 to Metal4 alone the partition's global route overflowed (runs R05).

Top level
~~~~~~~~~

The four partitions sit in a 2x2 grid above a strip along the south edge
that holds the top's own logic. The vertical channel between them is
29.76 um wide and the horizontal one 29.82 um high, which is 30 um
(``CHANNEL_UM``) rounded down to whole sites and to whole Metal3 tracks of
0.42 um. In R07 a horizontal channel of 30 um overflowed by 23 at the north
partitions' pins, whose row was 579 um long. On the wider partition the row
is 656 um long, so the buses need fewer sideways tracks in the channel
before they rise to TopMetal1.
The east partitions are mirrored, so that in all four the macro column lies
on the die's outer edge, and the logic and the pin row lie towards the
central channel.

No rows run beside the partitions, so the channels hold no cells and every
register and repeater of the top sits in the strip
(``flow/shuksan_ce/rows.tcl``). The north partitions' buses leave their pins
into the horizontal channel, rise to TopMetal1 there and run straight down
over the south partitions to the strip. When the channels had rows, global
placement put the near-partition registers of the north partitions in them,
which drew the buses along the channels and over the partitions, where no
horizontal layer is free, and global routing overflowed by 999 (R07).

.. list-table::
   :header-rows: 1

   * - Instance
     - Place
     - Orientation
   * - ``u_ant0``
     - south-west, on the strip
     - R0
   * - ``u_ant1``
     - north-west
     - R0
   * - ``u_ant2``
     - north-east
     - MY
   * - ``u_ant3``
     - south-east, on the strip
     - MY
   * - ``u_coef_bank/g_table[0].u_table.u_macro``
     - east end of the strip, on the core's south edge
     - MX, pins up
   * - ``u_coef_bank/g_table[1].u_table.u_macro``
     - east end of the strip, above table 0
     - R0, pins down

The two coefficient tables are 784.48 um long and stand against the core's
east edge, and both pin rows face the channel between them. The upper
table keeps at least 30 um below ``u_ant3``, whose south-edge pins lie
partly above it. At 20 um global routing overflowed in that gap (R07). Partitions and tables are locked, and rows stop 5 um from
each of them.

The top registers every partition port beside the partition's pins
(``near_*`` in ``shuksan_ce``). The four registers of a broadcast bus
(``sym_``, ``cfg_`` and ``rd_port``) load the same value, and synthesis
merged them into one register that drove all four partitions, so that one
net ran from the strip over ``u_ant0`` to both north partitions at up to
767.8 fF (R11). Synthesis now keeps each partition's registers apart
(``flow/shuksan_ce/keep_registers.tcl``), which gives each north partition
its own drivers at the strip's north edge, below its buses, and repair
sizes them for their run.

The delay-spread estimator receives the taps of all four partitions, whose
``cir_`` pins all lie near the central channel. For global placement its
cells (``u_dse/*``) are held to a region 480 um wide (``ESTIMATOR_REGION_UM``)
that spans the strip's height below that channel. The region is inclusive,
but global placement keeps other cells out of it, so it is sized for the
estimator alone, about 62% full.

At 800 um the estimator's region stood half empty while the strip beside it
packed solid (R06). It is removed before the repair that follows global
placement (``flow/shuksan_ce/release_region.tcl``), because detailed
placement keeps every cell outside a region's group out of the region, and
the buffers that repair puts on the group's nets would be stranded there.

The interpolator is placed freely. Up to R12 each lane's coefficient
register fed the tap-pair products of both parts, and each window register
fed both lanes, so that the four product groups shared their inputs and
spread over the strip. The paths from those registers into the products
then missed setup after placement by an amount that changed from one
placement to the next (R11a, R11, R12). A region that held the interpolator
beside the coefficient tables made placement diverge or stop (RSZ-2008), or
placed it at -3.37 ns (R12's trials). Since R13 each lane has its own
window and each lane and part its own coefficient registers, which
synthesis keeps apart (``flow/shuksan_ce/keep_registers.tcl``). The four
groups then share no register, each is placed as a unit, and the top
places at -0.005 ns where R12 placed at -1.306 ns. The copies add 256
flops.

Tones and estimates share the south edge, and the ring and test pins use the
west edge. The south pins are on Metal4 and the west pins on Metal3. Each
group below is spread evenly over its span at a whole number of sites or
tracks, in the order given from west to east on the south edge and from
south to north on the west edge, with the bits of each bus in ascending
order.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports, in order
     - Span
   * - south, west half
     - ``tone_start``, ``tone_slot[4:0]``, ``tone_symbol[3:0]``,
       ``tone0_valid``, ``tone0_data[23:0]``, ``tone1_valid``,
       ``tone1_data[23:0]``
     - from 20 um inside the core's west edge to 10 um short of the centre
   * - south, centre
     - ``core_clk``, then ``core_rst_n`` four sites east of it
     - the die's centre line
   * - south, east half
     - ``tone2_valid``, ``tone2_data[23:0]``, ``tone3_valid``,
       ``tone3_data[23:0]``, ``est_valid``, ``est_ready``, ``est_last``,
       ``est_antenna[1:0]``, ``est_port[1:0]``, ``est_index[7:0]``,
       ``est_data[63:0]``
     - from 10 um east of the centre to 20 um short of the coefficient
       tables, so that no estimate pin lies below them
   * - west, lower
     - ``ring_clk``, ``ring_rst_n``, ``ring_in_valid``, ``ring_in_data[15:0]``,
       ``ring_out_valid``, ``ring_out_data[15:0]``
     - beside the strip's lower half, from 10 um above its south edge to
       5 um short of its middle
   * - west, upper
     - ``test_mode``, ``scan_en``, ``scan_in[23:0]``, ``scan_out[23:0]``
     - beside the strip's upper half, from 5 um above its middle to 10 um
       short of its north edge. Beside ``u_ant0`` they had only the 10 um
       margin to leave by, and global routing overflowed there (R07).

The top's grid has Metal1 rails and TopMetal1 straps 2.2 um wide at the
partition's pitch, and TopMetal2 straps 6.0 um wide at a pitch of 50.4 um
that run west to east across the whole die. The top's TopMetal1 straps
stand on the partitions' strap columns, with the offset read from
``u_ant0``'s supply pins (``flow/shuksan_ce/pdn.tcl``). Since the
partition's straps are symmetric and the partition's width and the vertical
channel together span whole strap spacings, the mirrored east partitions'
straps fall on the same columns. A bus on a free column over a partition
then finds the column free in the strip as well. In R11 the top's straps
stood 10.08 um west of the partitions', and bus wires met their ends at the
partitions' south edge (three shorts and one spacing fault). The TopMetal2 straps
are the top's supply pins and are fed at the die's west and east edges.
The top's TopMetal1 straps are kept off the partitions, because the
partitions' free TopMetal1 tracks carry the north partitions' buses over the
south ones. To keep them off, the grid is built with a TopMetal1 obstruction
over each partition, which is removed once the grid exists
(``flow/shuksan_ce/pdn_done.tcl``). A grid over each partition joins its
TopMetal1 straps to the TopMetal2 straps above, and the coefficient tables
get the same Metal5 grid as the partition's macros. Signals are routed on
Metal2 to TopMetal1, and TopMetal2 carries only power.

The grid generator's channel repair adds one VDD strap of 3.0 um on
TopMetal2 in the horizontal channel, from 32.5 um to 2,898.72 um, which
joins the channel's TopMetal1 pieces. Where it is drawn it stands 4.56 um
from the VSS strap below it, and the kit's rule TM2.bR asks 5 um beside a
TopMetal2 line over 5 um wide. It is moved 0.48 um north with its vias,
and the TopMetal1 pieces that end in it are lengthened to match
(``flow/shuksan_ce/channel_strap.tcl``, R16).

The top sees the partition through an abstract (``flow/ce_antenna/views.tcl``).
It blocks Metal1 to Metal5 over the whole partition, where the partition
routes, and on TopMetal1 only the partition's own supply straps, so the top
can route between them. The abstract declares X and Y symmetry, so the east
partitions can be placed mirrored.

The top's own flow reads a copy of the abstract without its Metal5
obstruction and blocks Metal5 over each partition with an obstruction in
the top's floorplan instead. The global router takes a block's own Metal5
obstruction to close TopMetal1 above it as well. With the plain abstract it
saw no TopMetal1 over any partition, put the north partitions' buses on
Metal2 and Metal4 across the south ones, and overflowed by 12,252 or more
(R06). The hand-off keeps the plain abstract. TopMetal1's wires are
1.64 um wide at 1.64 um spacing, so the top lays its TopMetal1 tracks
3.28 um apart, against the technology LEF's pitch of 2.28 um. Each
global-routing cell of 7.2 um then holds two tracks, and the top holds
neither of them back (R11).

Clocking and test
-----------------

Clocks
~~~~~~

The block has two clocks, asynchronous to each other. ``core_clk`` enters
at the centre of the south edge and clocks the strip, the coefficient tables
and the four partitions. ``ring_clk`` enters on the west edge and clocks
only the ring side of the ring node.

Each partition has its own tree from its ``core_clk`` pin to its registers
and to the clock pins of its macros. The top's tree drives the top's
registers, the tables' clock pins and the four partition clock pins, and it
allows for the insertion delay behind each partition pin, which the
partition's Liberty view gives as its clock tree arcs. The views are
written from the routed partition, one Liberty for each corner (slow, fast
and typical), each in an OpenROAD session of its own, because with several
corners loaded every view would get the slow corner's clock to output. The
port driver and load of the partition's constraints are taken out of the
views, since the top adds its own. Where the top is placed ahead of the
routed partition, as in CI, the views come from the placed partition, which
has no tree. Their clock tree arcs are then removed, and the top sees the
partition's clock as ideal.

The trees are built with clusters of at most 8 sinks within 30 um and
buffers at most 100 um apart, because the kit's fanout limit of 8 binds the
clock nets too. Clusters of 60 um left leaf nets whose slew at the typical
corner exceeded the 150 ps that sign-off allows on a clock pin. The tree
builder also hangs a few registers on an upper level of the tree, so every
register more than 150 um from the buffer that drives it gets a buffer of
its own beside it (``flow/clock_sinks.tcl``).

The macro clock pins (``A_CLK`` and ``B_CLK`` of each 256x32 macro,
``A_CLK`` of each 256x64 table) are on the ungated ``core_clk`` and are
skewed early by design. The macros' read path, about 5.3 ns from clock to
data at the slow corner, binds, while their address and data inputs have
about 5 ns to spare. Once the tree is built, each macro is given a
sg13g2_buf_8 of its own beside its clock pins, fed from the output of the
first buffer of its branch, in place of its leaf (``flow/early_macro_clocks.tcl``).
The read data is captured in a flop beside the macro's pins on the
registers' tree.

Clock gates
~~~~~~~~~~~

Every clock gate is a ``ce_clock_gate``, which is the kit's sg13g2_slgcp_1
with the functional enable on ``GATE`` and ``scan_en`` on its test enable
``SCE``. Every gated clock therefore runs during scan shift.

.. list-table::
   :header-rows: 1

   * - Unit
     - Instances
     - Clock runs
   * - transform datapath, in each partition
     - ``u_fft/u_datapath_gate``
     - while a transform is in progress
   * - delay-spread estimator
     - ``u_dse/u_clock_gate``
     - on a start, while taps or sums are in flight, and during the
       normalization and the decision
   * - interpolator coefficient registers
     - ``u_interp/g_phase[*].g_set[*].g_word[*].u_gate``, one for each
       table word
     - while that word is loaded from the table
   * - interpolator tap window
     - ``u_interp/u_window_gate``
     - when an input word or a flush step is taken
   * - interpolator products
     - ``u_interp/u_pipe_gate``
     - while the product pipeline holds data and the output is ready
   * - crossbar credit FIFO
     - ``u_xbar/g_entry[*].u_gate``, one for each of the 16 entries
     - when that entry is written

Resets
~~~~~~

Each raw reset is released through a ``ce_reset_sync``, two flops with an
asynchronous clear. In ``test_mode`` the synchronizer passes the raw reset
straight through, so the tester controls reset during scan. The partitions
take the raw ``core_rst_n`` from the top's pin and synchronize their own
copy.

.. list-table::
   :header-rows: 1

   * - Instance
     - Clock
     - Raw reset
     - Resets
   * - ``u_core_reset_sync``
     - ``core_clk``
     - ``core_rst_n``
     - the top's core logic
   * - ``u_ring_reset_sync``
     - ``ring_clk``
     - ``ring_rst_n``
     - the ring node
   * - ``u_ant0/u_reset_sync`` to ``u_ant3/u_reset_sync``
     - ``core_clk``
     - ``core_rst_n``
     - each partition
   * - ``u_ring_node/u_link/u_core_reset_sync``
     - ``ring_clk``
     - ``core_rst_n``
     - the ring node's view of the core reset, which opens its error window
   * - ``u_table_reset_sync``
     - ``core_clk``
     - ``core_rst_n``
     - the registers that drive the coefficient tables' pins, cleared
       synchronously

The register handshake and the ring reset cross between the clocks through
two-flop ``ce_sync`` synchronizers, which have no bypass. The table reset is
such a ``ce_sync`` as well, so its assertion is synchronized too. The tables'
pins therefore change only at ``core_clk`` edges when a core reset is
asserted, and a table write that the reset interrupts is performed whole or
not at all.

Scan
~~~~

Every flop is on a scan chain. The flow replaces each flop by its scan
equivalent at the end of the floorplan stage (``flow/scan_replace.tcl``),
before the power grid, because the replacement does not run once the grid
exists. The RTL declares the scan ports and ties each ``scan_out`` low.

After global placement the chains are stitched in placement order
(``flow/scan_stitch.tcl``). The flops of one clock are walked in bands
40 um high, from south to north and alternately west to east and east to
west, and the walk is cut into chains of equal length. The last flop of a
chain drives its ``scan_out`` in place of the tie. Clock gate cells and
macros are not on chains. The plan of chains is set for each block by
``SCAN_PLAN``.

.. list-table::
   :header-rows: 1

   * - Level
     - Clock
     - Chains at the block's ports
     - Chains at the top's ports
   * - partition
     - ``core_clk``
     - 0 to 3
     - 4a to 4a + 3 through ``u_ant``\ a
   * - top
     - ``core_clk``
     - 16 to 22
     - 16 to 22
   * - top
     - ``ring_clk``
     - 23
     - 23

A chain holds at most 1,000 flops and never mixes the two clocks. A chain
never ends on a synchronizer flop (instances matching ``*sync*``) or on a
flop that already drives a port, because the sign-off's crossing check
fails a chain that ends on a synchronizer's first stage. Where the walk
would end on such a flop, it is swapped with the nearest earlier flop that
may end the chain. In R02 the partition's chains hold 305, 305, 305 and 302
flops.

Modes
~~~~~

The constraints are written for three modes. In all of them the setup
uncertainty is 0.2 ns, the hold uncertainty 50 ps and the derates 5% early
and late, inputs are driven by sg13g2_buf_2 and outputs carry 20 fF. The
two clocks stay asynchronous in every mode, and every crossing between them
and every raw reset, including the partitions' ``core_rst_n`` pins, has
``set_max_delay -ignore_clock_latency 7.0`` and ``set_false_path -hold``.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``core_clk``
     - ``ring_clk``
     - ``test_mode``
     - ``scan_en``
     - Effect
   * - ``func``
     - 7.142 ns
     - 40 ns
     - 0
     - 0
     - Reset synchronizers in use, flops take their functional input, and
       clock gates follow their enables.
   * - ``shift``
     - 40 ns
     - 40 ns
     - 1
     - 1
     - Raw resets reach the flops, every flop takes its scan input, and
       every clock gate is open.
   * - ``capture``
     - 40 ns
     - 40 ns
     - 1
     - 0
     - Raw resets reach the flops, flops take their functional input, and
       clock gates follow their enables.

The flow times the functional mode with ``test_mode`` and ``scan_en`` left
free (``CE_FLOW_TEST_FREE``), so that repair also sees the shift paths and
fixes their hold. Sign-off reads the functional mode with both held at 0.

Sizes and margins
-----------------

Partition size
~~~~~~~~~~~~~~

The partition's core holds its synthesized cells and its three macros at
the starting utilization of 53% (``CORE_UTILIZATION_TARGET``)
(``flow/ce_antenna/size.tcl``). Cells are counted after the buffers of the
logic mapping are removed, as the floorplan stage removes them next. A
margin of 10 um, rounded up to 10.08 um of sites and 11.34 um of rows,
surrounds the core.

The core is about 2.3 times as wide as it is high (``PARTITION_ASPECT``),
which gives the top about 1.6:1 with 30 um channels (Top-level size). The
die's width, plus the top's vertical channel, is rounded to whole strap
spacings of 38.4 um, so that all four partitions and the top share their
TopMetal1 strap columns. The core's height is the core area over its width,
rounded to whole rows.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - Cell area
     - 168,425 um2
     - R11p
   * - Macro area, three macros of 702.83 by 136.97 um
     - 288,800 um2
     - macro view
   * - Core area, (168,425 + 288,800) / 0.53
     - 862,689 um2
     -
   * - Die width at 2.3:1, sqrt(862,689 x 2.3) + 20.16 um
     - 1,428.77 um
     -
   * - Die width, 38 spacings of 38.4 um less the 29.76 um channel
     - 1,429.44 um
     -
   * - Core
     - 1,409.28 by 612.36 um
     -
   * - Die
     - 1,429.44 by 635.04 um, 907,752 um2
     -

The die stays within the frozen outline's 910,000 um2 (the specification's
die-area goal). The macro column takes 410.91 um of the core's height,
which leaves 201.45 um. In R12p's floorplan channel B is 82.27 um and
channel A 116.29 um high, and I0 stands 2.89 um below the core's north
edge. East of the column 696.45 um of core width remain
for the logic, and the pin row is 656 um long.

Top-level size
~~~~~~~~~~~~~~

The top's die follows from the partitions (``flow/shuksan_ce/size.tcl``).
The core is two partition dies and the vertical channel wide. Its height is
the strip, two partition dies and the horizontal channel, rounded up to
whole rows. The strip holds the top's own cells at a starting utilization
of 45% (``STRIP_UTILIZATION``) and the two tables over the core's width,
and is at least the 574.9 um of this plan (``STRIP_UM``). Since the
horizontal channel is no whole number of rows, the strip takes what the
rounding adds. The same margin as in the partition surrounds the core.

The strip's starting utilization is lower than the partition's because the
count at synthesis leaves out the scan flops' larger cells, the tables'
keep-outs and the rows cut above the upper table. Sized at 53%, the strip's
rows were 69% full at global placement, and the band between the
coefficient tables filled to over 100% once the tree and its repairs were
in (R10). At 45% they were 59% full (R11).

The top's own logic is 52,279 cells at synthesis, against 19,000 in the
first estimate, because the interpolator keeps one input a cycle
(Interpolator rate). With the pin registers kept apart for each partition
and the interpolator's register copies (Top level), its cells take
663,363 um2, which set the strip (R13). R12's strip, sized for 646,999 um2
before the copies, was 563.64 um.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - Core width, 2 x 1,429.44 + 29.76 um
     - 2,888.64 um
     -
   * - Top's own cell area
     - 663,363 um2
     - R13
   * - Table area, two tables of 784.48 by 118.78 um
     - 186,361 um2
     - macro view
   * - Strip for the cells, (663,363 / 0.45 + 186,361) / 2,888.64 um
     - 574.84 um
     -
   * - Core height, 574.9 + 2 x 635.04 + 29.82 um, rounded up to rows
     - 1,874.88 um
     -
   * - Strip, the core height less 2 x 635.04 + 29.82 um
     - 574.98 um
     -
   * - Die
     - 2,908.80 by 1,897.56 um, 1.53:1, 5,519,633 um2
     -

The die stays within the frozen outline's 5,531,000 um2 (the
specification's die-area goal) and is 1.53:1 against about 1.6:1. The
next partition width on the strap spacings, 1,467.84 um, would give about
1.62:1, but the height that the macro column leaves for its two channels
would shrink from 201 to 186 um, and channel A would carry two pin rows in
about 109 um.

Port budgets
~~~~~~~~~~~~

Every partition port is registered inside the partition, and the top places
a register beside each partition pin. A path across the boundary therefore
runs from one register to another, and the period is split equally at the
pin, so that each level can be closed alone. In functional mode each side
gets half the period, and the capturing side's half also holds the setup
time and the clock uncertainty. The minimum delays are zero, so each side
holds its own registers against a change at the clock edge.
The ``sym_`` and ``cfg_`` inputs stay static while a symbol runs but are
timed as single-cycle paths, because no multicycle relation is proven for
them. The derivation is kept with the partition's sign-off configuration in
Antenna partition port budgets.

Budgets count from the mean clock arrival at the registers, which exists
only once the tree is built. The flow therefore reads the constraints again
after clock tree synthesis and before timing repair
(``flow/post_cts.tcl``). The top's tree is balanced to the partition views'
insertion delay, so that the register beside a pin and the partition's
register behind it see the clock at the same time within the tree's skew.

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Input (ns)
     - Output (ns)
   * - every partition data and scan port
     - ``func``
     - 3.571
     - 3.571
   * - ``tone*``
     - ``func``
     - 2.9
     -
   * - ``est_*``
     - ``func``
     - 3.6
     - 3.6
   * - ``ring_in_*``, ``ring_out_*``
     - ``func``
     - 18.0
     - 18.0
   * - top ``scan_in``, ``scan_out`` of chains 0 to 22
     - ``func``
     - 2.143
     - 2.143
   * - top ``scan_in[23]``, ``scan_out[23]``
     - ``func``
     - 12.0
     - 12.0
   * - every data and scan port, both levels
     - ``shift``, ``capture``
     - 20.0
     - 20.0

All budgets are maximum delays, and every minimum delay is zero. The scan
ports carry test data only. In functional mode a partition's scan ports get
half the period, and the top's get 30% of their chain's clock period
outside, because the partitions' chains run from the top's west edge to the
far partitions, and at half the period the outputs of ``u_ant2`` missed by
0.38 ns after the tree (R07). The raw resets have no budget and are bounded as
crossings, as given under Modes.

IR drop
~~~~~~~

The static IR limit of 3% per rail is shared between the levels, because
the top's grid feeds the partitions' supply pins and the two drops add. The
partition's share is 1.5%, from its TopMetal1 supply pins to its cells, and
the top's share is 1.5%, from the feed points on the TopMetal2 straps at the
die's west and east edges to the partitions' pins and the top's own cells.

RTL freeze
----------

The RTL was frozen at the state of commit ``5aab749``. The partition
passed its whole sign-off on it (R08, R11p, R12p), and both levels were
built from it to GDS by ``make`` (R09, R11, R12). A later change to the RTL
needs a reason from a report, a review or a failing test, and the run that
gave it. The interpolator's setup miss (R12) was such a reason, and commit
``eb4a7a9`` copies its window and coefficient registers for each product
group (section Top level). That change touches only ``rtl/ce_interp.sv``,
leaves the function as it was, and is the state of ``rtl/`` from R13 to
R18a. Two faults of the top's own logic, each shown by a failing test,
were then mended in commit ``42aa30d`` (review rows D13 and D14), in
``ce_sched_ingest``, ``ce_regs``, ``ce_coef_bank`` and ``shuksan_ce``, and
a third, in ``ce_sched_ingest``, in commit ``12d6fb5`` (review row D15).
The partition's RTL is unchanged, and ``rtl/`` has this state from R22 on.

.. list-table::
   :header-rows: 1

   * - Level
     - Outline
     - Measured utilization
     - Run
   * - ``ce_antenna``
     - die 1,429.44 by 635.04 um, core 1,409.28 by 612.36 um
     - 59.9% of the core for cells and macros, 42.3% of the core less the
       macros and their halos for cells
     - R12p, routed
   * - ``shuksan_ce``
     - die 2,908.80 by 1,897.56 um, core 2,888.64 by 1,874.88 um
     - 54.8% of the die less the partitions, the tables and their halos for
       the top's own cells, 58.8% with the tables
     - R13, routed

The utilization figures come from ``tests/utilization/utilization.tcl``. The
top's free area includes the channels, which hold no rows.
