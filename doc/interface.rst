Shuksan-CE interface
====================

Shuksan-CE estimates the uplink channel of a 15 MHz NR carrier at 30 kHz
spacing from single-symbol type 1 DMRS, for four receive antennas and four
ports. This document gives what is seen at the ports of the top level
``shuksan_ce`` and of the antenna partition ``ce_antenna``, and the
registers. The data path and its arithmetic are in the Shuksan-CE plan.

All signals are active high unless their name ends in ``_n``. A transfer on
a valid/ready pair happens in a cycle in which both are high. A pulse is high
for exactly one cycle.

Top-level ports
---------------

.. list-table::
   :header-rows: 1
   :widths: 28 8 14 50

   * - Port
     - Dir
     - Clock
     - Description
   * - ``core_clk``
     - in
     -
     - Core clock, 140 MHz.
   * - ``core_rst_n``
     - in
     - async
     - Core reset, active low, asserted asynchronously.
   * - ``ring_clk``
     - in
     -
     - Ring clock, 25 MHz, asynchronous to ``core_clk``.
   * - ``ring_rst_n``
     - in
     - async
     - Ring reset, active low, asserted asynchronously.
   * - ``tone0_valid`` to ``tone3_valid``
     - in
     - core
     - One tone of antenna 0 to 3 is present.
   * - ``tone0_data[23:0]`` to ``tone3_data[23:0]``
     - in
     - core
     - Tone sample, I in bits 23:12 and Q in bits 11:0, two's complement.
   * - ``tone_start``
     - in
     - core
     - Symbol header pulse. Starts the ingest of one DMRS symbol on all
       four antennas.
   * - ``tone_slot[4:0]``
     - in
     - core
     - Slot number within the frame (0 to 19), sampled with ``tone_start``.
   * - ``tone_symbol[3:0]``
     - in
     - core
     - OFDM symbol number within the slot (0 to 13), sampled with
       ``tone_start``.
   * - ``est_valid``
     - out
     - core
     - An estimate transfer is offered.
   * - ``est_ready``
     - in
     - core
     - The equalizer accepts the transfer.
   * - ``est_data[63:0]``
     - out
     - core
     - Estimates of subcarrier 2m (bits 31:0) and 2m+1 (bits 63:32). Each
       half has I in its upper 16 bits and Q in its lower 16 bits.
   * - ``est_antenna[1:0]``
     - out
     - core
     - Receive antenna of the stream.
   * - ``est_port[1:0]``
     - out
     - core
     - DMRS port of the stream.
   * - ``est_index[7:0]``
     - out
     - core
     - Subcarrier pair index m, 0 to 227.
   * - ``est_last``
     - out
     - core
     - Last transfer of a stream (m = 227).
   * - ``ring_in_valid``, ``ring_in_data[15:0]``
     - in
     - ring
     - Ring flits from the previous node.
   * - ``ring_out_valid``, ``ring_out_data[15:0]``
     - out
     - ring
     - Ring flits to the next node.
   * - ``test_mode``
     - in
     - static
     - Test mode. Bypasses the reset synchronizers.
   * - ``scan_en``
     - in
     - static
     - Scan shift enable.
   * - ``scan_in[23:0]``, ``scan_out[23:0]``
     - in, out
     - scan
     - Scan chains. Chains 0 to 15 run through the partitions (chains
       4a to 4a+3 through ``u_ant``\ a), chains 16 to 22 through the top's
       ``core_clk`` registers and chain 23 through its ``ring_clk``
       registers.

The tone and estimate ports are on the south edge, in the order antennas 0
to 3 from west to east, then the estimate bus and its handshake. The ring and
test ports are on the west edge.

Tone contract
-------------

A symbol starts with a ``tone_start`` pulse that carries ``tone_slot`` and
``tone_symbol``. On each antenna the 456 tones of the symbol follow in
subcarrier order k = 0 to 455, at most one a cycle, with any gaps. The
antennas are independent of each other. The contract has four rules:

* Lead. The first tone of each antenna comes at least 16 cycles after the
  ``tone_start`` pulse. A tone exactly 16 cycles after it is legal.
* Span. The last tone of every antenna comes at most 5,000 cycles after the
  first tone of the symbol on any antenna.
* Window. The last tone of every antenna comes at most 5,300 cycles after
  the ``tone_start`` pulse. A symbol whose tones take the whole span
  therefore starts them at most 300 cycles after its header.
* Spacing. Consecutive ``tone_start`` pulses are at least 12,500 cycles
  apart.

The window bounds how late the banks are filled, and so when they are free
for the next symbol (Shuksan-CE plan, section Interpolator rate). A symbol
whose tones run later is still accepted and estimated, but the next symbol
may then find a bank in use and be dropped.

A symbol is either accepted on all four antennas or dropped on all four.
The top decides in the ninth cycle after the cycle in which ``tone_start`` is
high. It accepts the symbol only if, in that cycle, every partition has freed
both ingest buffers of the previous accepted symbol and at most one accepted
symbol holds a symbol context (section Buffer release). Otherwise the symbol
is dropped whole, its tones are ignored, and the sticky flag ``overrun`` is
set. Spacing violations and ``est_ready`` stalls show in this way, or as
the discard of an ingest that is still open. A ``tone_start`` less than nine
cycles after the previous one replaces that header before its decision, and
the replaced header is neither counted nor flagged.

An accepted symbol's ingest stays open until every antenna has received its
456 tones. It is then committed, and the partitions start transforming. The
ingest is instead closed and the symbol discarded on all four antennas,
with no estimate of it leaving the block, in each of these cases:

.. list-table::
   :header-rows: 1
   :widths: 50 20

   * - Case
     - Sticky flag
   * - A tone arrives less than 16 cycles after ``tone_start``.
     - ``lead``
   * - 5,000 cycles pass after the symbol's first tone before all tones
       have arrived.
     - ``discard``
   * - A new ``tone_start`` arrives while the ingest is open. The new
       symbol is then decided as usual.
     - ``discard``

Tones that arrive while no ingest is open on their antenna, including a
457th tone and the later tones of a discarded symbol, are ignored and set
the sticky flag ``stray``. A symbol is discarded for its lead in the cycle
after its decision if an early tone (one less than 16 cycles after
``tone_start``) came at or before the decision, and otherwise in the cycle
of its first early tone. Only its tones after that cycle set ``stray``. The
tones of a dropped symbol are ignored silently. A last tone exactly 5,000
cycles after the first is kept. A tone in the same cycle as a ``tone_start``
belongs to the new symbol. So if the last expected tone of an open symbol
comes with the next ``tone_start``, the open symbol is discarded for its
missing tone, and the new one, if accepted, is discarded for its lead. Tones
are ignored while ``core_rst_n`` is asserted or its synchronized release is
pending.

Estimate output
---------------

For every committed symbol the block sends one stream of 228 transfers for
each antenna and each enabled port, in port-major order: port 0 of antennas 0
to 3, then port 1, port 2 and port 3. Ports disabled in the symbol's context
are skipped. Within a stream ``est_index`` counts 0 to 227 and ``est_last``
marks index 227. Streams of one symbol never interleave, and all streams of
a symbol leave before any stream of the next.

``est_valid`` stays high with stable data until the transfer is taken.
``est_ready`` can fall for any number of cycles at any point, and no estimate
is lost or repeated. A stall delays the release of the partitions' ingest
buffers, and a symbol whose decision comes before they are free is dropped
with ``overrun``, by the rules of section Buffer release.

With no backpressure the last estimate of a symbol leaves at most 14,500
cycles after the last tone of the symbol, and the block sustains one symbol
every 12,500 cycles.

Buffer release
--------------

Each partition holds the two ingest buffers I0 and I1 of an accepted symbol
until the steps of the memory schedule (the plan, Memory schedule) no longer
read them. The steps of a committed symbol start once the previous symbol's
transforms have finished and W holds none of its results. A discarded
symbol frees its buffers at the discard. Otherwise the buffers are freed as
follows, by the ports enabled in the symbol's context.

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - Buffer
     - Enabled ports
     - Freed when
   * - I0
     - port 3
     - the first stage of the forward transform of port 3 (S6) ends
   * - I0
     - port 2, not port 3
     - the first stage of the forward transform of port 2 (S5) ends
   * - I0
     - neither port 2 nor port 3
     - the forward transform of port 1 (S4) ends or is skipped
   * - I1
     - port 2
     - the partition has read the last word of its port 2 stream
   * - I1
     - port 0, not port 2
     - the partition has read the last word of its port 0 stream
   * - I1
     - neither port 0 nor port 2
     - the inverse transform of comb 1 (S2) ends

The top sees a release 3 cycles after it, through the partition's
``stat_ingest_ready`` and the top's register beside the pin. A symbol
context is held from the decision that accepts the symbol until the
interpolator has put out the last estimate of its last stream, which is no
later than the transfer of that estimate. A symbol with every port disabled
holds its context until its class decision, and a discarded symbol until
the discard.

Streams go in port-major order, so antenna 3 frees its buffers last. The
figures below are for a symbol with every port enabled and no backpressure.
They count cycles from the cycle of the symbol's last tone, and they were
taken from the bench's run ``test=workload`` with the release signals of the
scheduler and the sequencer traced. The earliest accepted ``tone_start`` was
confirmed by the same run with the symbol spacing shortened, so that the
next header came 6,327 cycles (accepted) and 6,326 cycles (dropped) after
the last tone.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Event
     - Cycles after the last tone
   * - I1 of antenna 3 is freed
     - 6,333
   * - The top sees every buffer free
     - 6,336
   * - Earliest ``tone_start`` of the next symbol that is accepted
     - 6,327
   * - Transfer with ``est_last`` of antenna 3, port 2
     - 6,342
   * - Last transfer of the symbol
     - 7,418

The tone contract puts the next ``tone_start`` at least 7,500 cycles after
the last tone, so with no backpressure every symbol within the contract is
accepted. Backpressure only delays a release, because while ``est_ready`` is
low the output buffer and the interpolator fill, and once the 16-word FIFO
ahead of the interpolator is full no partition reads a word. For a symbol
that follows an accepted symbol S with at least one enabled port:

* A ``tone_start`` in or after the cycle of the last transfer of S is
  accepted.
* If every port of S is enabled, a ``tone_start`` that comes after S is
  committed and less than 6,327 cycles after its last tone is dropped.
* In between, the outcome depends on how far the stall let the streams of S
  advance, and either outcome is allowed.

A symbol's steps start 10 cycles after its last tone if the previous symbol
has left W by then. A symbol with every port disabled runs S1 and S2 only.
The top sees its buffers free 2,159 cycles after its steps start, and its
class is decided 2,193 cycles after they start, as traced in the bench's run
``test=enables``.

Ring
----

The ring carries 16-bit flits on ``ring_clk``. A packet is a run of
consecutive cycles with ``ring_in_valid`` high, and packets are separated by
at least one idle cycle. The first flit is the header.

.. list-table:: Header flit
   :header-rows: 1

   * - Bits
     - Field
   * - 15:12
     - Destination node
   * - 11:8
     - Source node
   * - 7:6
     - Kind: 0 read request, 1 write request, 2 response, 3 error response
   * - 5:0
     - Zero

.. list-table:: Packets
   :header-rows: 1

   * - Packet
     - Flits
   * - Read request
     - header, address
   * - Write request
     - header, address, data bits 31:16, data bits 15:0
   * - Response
     - header, data bits 31:16, data bits 15:0

This block is node 1 (parameter ``NODE_ID``). A packet for another node
leaves on ``ring_out`` unchanged one cycle after it arrived. A packet for
this node is taken off the ring, and the node answers every request with a
response, or with an error response, addressed to the request's source node.
The data of a write response is zero, and so is that of an error response.
A request of the wrong length gets an error response. A response addressed to
this node is dropped.

The ring carries one request at a time. The master sends no packet, to any
node, until the response to its previous request has come back. Under this
rule nothing passes through the node while it answers. A master that breaks
this rule can lose the response and the packets that pass the node while a
request is open.

A request is decided in the idle cycle that ends its packet. An error
response that the ring side decides, for a request of the wrong length or
one in a core reset's error window (section Resets), leaves 3 ring cycles
after the last flit of the request. Every other request, also one that the
register file refuses, is answered after 7 to 10 ring cycles, depending on
the phase of the two clocks, unless a core reset aborts it. A write to
``CRB_OFFSET`` takes about 16 core cycles more, and a table access waits
while the interpolator loads coefficients. A request for this node that
arrives while an earlier one is still open is dropped without a response.

Registers
---------

Registers are 32 bits wide and live in the core domain. Unused bits read as
zero and ignore writes. A write to a read-only register gets a normal
response and changes nothing. An access to an unmapped address gets an error
response and changes nothing.

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 12 52

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ``ID``
     - RO
     - 0x5CE0_0001
     - Block identifier.
   * - 0x0001
     - ``DMRS_ID``
     - RW
     - 0
     - [15:0] N_ID, [16] n_SCID.
   * - 0x0002
     - ``CRB_OFFSET``
     - RW
     - 0
     - [8:0] common resource block of the carrier's first subcarrier.
   * - 0x0003
     - ``PORT_ENABLE``
     - RW
     - 0xF
     - [3:0] one bit per DMRS port.
   * - 0x0004
     - ``WINDOW``
     - RW
     - 0x4008
     - [6:0] pre, [15:8] post. A write with pre + post above 128 or post
       of zero gets an error response and changes nothing.
   * - 0x0005
     - ``THRESHOLD0``
     - RW
     - 0
     - [15:0] first delay-spread threshold.
   * - 0x0006
     - ``THRESHOLD1``
     - RW
     - 0
     - [15:0] second delay-spread threshold.
   * - 0x0007
     - ``THRESHOLD2``
     - RW
     - 0
     - [15:0] third delay-spread threshold.
   * - 0x0008
     - ``TABLE_CONTROL``
     - RW
     - 0
     - [0] select for the next symbol (RO), [1] swap pending (RO), [2]
       table 0 in use (RO), [3] table 1 in use (RO). Writing 1 to [8]
       requests a swap, and [8] reads as 0. The in-use bits are described
       below.
   * - 0x0009
     - ``STATUS``
     - W1C
     - 0
     - Sticky flags: [0] overrun, [1] discard, [2] lead, [3] stray.
   * - 0x000A
     - ``CLASS``
     - RO
     - 0
     - [1:0] class of the last decided symbol, [8] a class has been decided.
   * - 0x000B
     - ``TABLE_HIGH``
     - RW
     - 0
     - [31:0] bits 63:32 of a coefficient word, for table writes and reads.
   * - 0x000C
     - ``SYMBOLS``
     - RO
     - 0
     - [15:0] symbols accepted, [31:16] symbols dropped, both wrapping.
   * - 0x1000 to 0x10FF
     - ``TABLE0``
     - RW
     - none
     - Coefficient table 0, word (address bits 7:0).
   * - 0x1100 to 0x11FF
     - ``TABLE1``
     - RW
     - none
     - Coefficient table 1, word (address bits 7:0).

A table is in use while an accepted symbol that selects it holds its symbol
context (section Buffer release). That is from the decision that accepts the
symbol until the interpolator has put out the last estimate of the symbol,
or until the discard of a discarded symbol. A symbol with every port
disabled is committed like any other once all its tones have arrived. It
sends no estimate and loads no coefficients, but it keeps its table in use
until its class decision. It counts as accepted in ``SYMBOLS``, and its
class, which is 0 because no tap is counted, is written to ``CLASS``.

A table write stores ``TABLE_HIGH`` in bits 63:32 and the written data in
bits 31:0 of the word. It is refused with an error response while the table
is in use. A table read returns bits 31:0 and loads bits 63:32 into
``TABLE_HIGH``. Table reads are always allowed. An access to a table waits
while the interpolator loads coefficients from it.

Register writes take effect from the next ``tone_start``, because each
symbol uses the context latched at its header. The context is latched in
the core cycle after ``tone_start``, so a write performed in the cycle in
which ``tone_start`` is high gives that symbol the new value. The plan
leaves this case free. A swap request toggles the select for the next
symbol. Swap pending reads 1 while the select for the next symbol differs
from the one latched at the last ``tone_start`` (0 before the first
``tone_start`` after a reset), so two swap requests before a ``tone_start``
leave it at 0.

The core cycle in which a write is performed is not given at the ports. It
follows the ``ring_clk`` edge that samples the idle cycle ending the request,
through the synchronizers of the ring node, so it moves with the phase of the
two clocks. For one write the ports fix the following. A ``tone_start``
sampled at a ``core_clk`` edge no later than that ``ring_clk`` edge leaves
its symbol with the old value, and one sampled after the first flit of the
write's response has left gives its symbol the new value. In between, each
symbol takes the old or the new value whole, and once a symbol has taken the
new value every later symbol does.

Every ``tone_start`` latches the registers and the select, whether its
symbol is then accepted or dropped, and also when it discards an open
ingest. A dropped symbol uses nothing that it latched. The select for the
next symbol does not change at a header, so the next accepted symbol uses
the select that the dropped symbol latched.

Resets
------

Each reset is asserted asynchronously and released through a two-flop
synchronizer in its own domain. Each partition synchronizes its own copy of
``core_rst_n``. Both resets must stay asserted for at least 160 ns (four
``ring_clk`` periods), alone or together, and must be released for at least
one ``ring_clk`` cycle before being asserted again.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``core_rst_n`` alone
     - Clears all core logic: symbol contexts, ingest, transforms, streams,
       the interpolator, registers and flags. Symbols in flight are lost.
       The tables keep their contents. A table write that the reset
       interrupts leaves its word either old or new, whole. ``est_valid``
       is low from the first cycle of the reset. The ring side goes on
       forwarding packets for other nodes. It answers with an error
       response (section Ring) every request that it decides in the error
       window, from the third ``ring_clk`` edge after the assertion to the
       eighth after the release. Each boundary moves one edge later when
       the reset changes within the setup time of a ``ring_clk`` edge. A request decided earlier and not yet answered
       gets an error response no later than its normal response would have
       come, or its normal response, which it can get only if the core
       side answered it before the assertion. A write may have been
       performed either way.
   * - ``ring_rst_n`` alone
     - Clears the ring node. ``ring_out_valid`` is low. The core side
       abandons a register access that it has not yet performed. An access
       is performed whole or not at all. No response is sent for a request
       that arrived before or during the reset.
   * - Both
     - Both of the above.

After a reset the node starts on a packet boundary, ignoring the rest of a
packet that was arriving when the reset was released. A tone in the first
cycle after the synchronized core reset is released is taken, and a request
that starts in the first ring cycle after the synchronized ring reset is
released is answered.

Partition ports
---------------

Every partition port is registered inside the partition, and the top places
a register near each partition pin. The ``sym_`` and ``cfg_`` inputs come
from the same top register stage, so they arrive together.

.. list-table::
   :header-rows: 1
   :widths: 30 8 62

   * - Port
     - Dir
     - Description
   * - ``core_clk``, ``core_rst_n``
     - in
     - Core clock and raw core reset.
   * - ``test_mode``, ``scan_en``
     - in
     - Test controls.
   * - ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, out
     - Four scan chains.
   * - ``tone_valid``, ``tone_data[23:0]``
     - in
     - The antenna's tones, as at the top's pins, two cycles later.
       The partition's input register adds the third.
   * - ``sym_start``
     - in
     - Pulse. A symbol header has been decided.
   * - ``sym_accept``
     - in
     - With ``sym_start``: 1 if the symbol is accepted.
   * - ``sym_gold_x1[30:0]``, ``sym_gold_x2[30:0]``
     - in
     - With ``sym_start``: the Gold sequence registers at the symbol's
       first reference bit (the plan, Reference sequence).
   * - ``cfg_port_enable[3:0]``, ``cfg_window_pre[6:0]``,
       ``cfg_window_post[7:0]``
     - in
     - The context of the symbol being started, valid with ``sym_start``
       and held until the next ``sym_start``.
   * - ``sym_commit``
     - in
     - Pulse. All four ingests of the open symbol are complete. The
       partition starts S1 once the previous symbol's transforms have
       finished and W holds none of its results.
   * - ``sym_discard``
     - in
     - Pulse. The open ingest is closed. Its tones are discarded and its
       buffers released.
   * - ``stat_ingest_ready``
     - out
     - Level. No ingest is open, and I0 and I1 are free for a new symbol.
   * - ``stat_ingest_done``
     - out
     - Pulse. The open ingest has received its 456th tone.
   * - ``stat_port_ready[3:0]``
     - out
     - Level, one bit per port. The port's forward transform has finished
       and its stream has not yet been requested.
   * - ``cir_valid``, ``cir_comb``, ``cir_index[7:0]``, ``cir_data[31:0]``,
       ``cir_last``
     - out
     - One channel impulse response tap each cycle with ``cir_valid``,
       from the last stage of each inverse transform: the comb, the delay
       index n (0 to 255, natural order) and the sample. ``cir_last`` marks
       the last tap of comb 1. There is no ready.
   * - ``rd_request``, ``rd_port[1:0]``
     - in
     - Pulse with the port. Starts the stream of that port, which must be
       ready.
   * - ``rd_credit``
     - in
     - Pulse. Allows one more word of the current stream.
   * - ``rd_valid``, ``rd_data[31:0]``, ``rd_last``
     - out
     - Stream words X(m) for m = 0 to 227, one for each credit, with
       ``rd_last`` on m = 227.

The partition holds at most two symbols: one being ingested or waiting for
its transforms, and one being transformed or streamed. It ignores tones while
no ingest is open. Its credit count starts at zero at each ``rd_request``,
and the top grants at most 228 credits a stream.
