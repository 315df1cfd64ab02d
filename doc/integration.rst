Shuksan-CE integration notes
============================

Shuksan-CE is the uplink DMRS channel estimator of the four-antenna
small-cell baseband SoC. It takes the tones of four receive antennas from
the baseband datapath, estimates the channel of every subcarrier for four
DMRS ports, and sends the 16 estimate streams of each DMRS symbol to the
equalizer. It is delivered as the hard macro ``shuksan_ce`` in IHP SG13G2,
built for a 140 MHz core clock. The macro holds four hardened antenna
partitions (``ce_antenna``, instances ``u_ant0`` to ``u_ant3``) in a 2x2
grid above a strip along its south edge, which holds the top's own logic
and two coefficient tables. It is configured over the SoC's control ring.
Its ports and registers are specified in the Shuksan-CE interface, and its
design in the Shuksan-CE plan.

Both levels are signed off in the release build, R26 with its partition
R26p. Its figures are listed in the Shuksan-CE README, section Targets and
results, and its open items in ``signoff/pending``.

The plan derives the die of the release build as 2,908.80 by 1,897.56 um
(section Top-level size). The die and every pin position of a routed
build are given in the shuksan_ce port record, and those of the partition
in the ce_antenna port record. Both records are regenerated from each
routed database by ``flow/port_record.tcl`` (``make port-record``), and
``make handoff`` writes them again beside the views. The records in the
repository are those of R26 and of R26p, the partition inside it.

.. figure:: ../runs/r26_shuksan_ce_routed.png
   :alt: routed top level of R26

   The routed top level of R26, with the strip along the south edge and
   the two coefficient tables at its east end.

Clocks
------

The block has two clocks, which are asynchronous to each other in every
mode. The constraints define no other clock. The gated clocks behind the
``ce_clock_gate`` cells are timed as the same clocks.

.. list-table::
   :header-rows: 1
   :widths: 12 14 14 26 14 10 10

   * - Clock
     - ``func``
     - ``shift``, ``capture``
     - Drives
     - Enters
     - Layer
     - R26 position (um)
   * - ``core_clk``
     - 7.142 ns (140 MHz)
     - 40 ns (25 MHz)
     - the top's core logic, the coefficient tables and the four
       partitions
     - south edge, on the die's centre line
     - Metal4
     - 1454.400, 0.600
   * - ``ring_clk``
     - 40 ns (25 MHz)
     - unchanged
     - the ring side of the ring node and scan chain 23
     - west edge, lowest pin beside the strip
     - Metal3
     - 0.600, 28.560

Each partition has a tree of its own from its ``core_clk`` pin, which lies
on the partition's south edge on Metal4. The top's tree drives the top's
registers, the tables' clock pins and the four partition clock pins, and is
balanced to the insertion delay that the partition's Liberty view gives.
The insertion delay of the whole block, from each clock pin to the
registers, is in the top's Liberty views as their clock tree arcs, and the
SoC's tree is balanced against it. No figure is given here, since it
changes with every routed build.

Every crossing between the two clocks passes a two-flop synchronizer
inside the block. Each crossing, and each path from a raw reset, including
the partitions' ``core_rst_n`` pins, is bounded by a maximum delay of
7.0 ns with clock latency ignored and has no hold check. The SoC's timing
must keep the two clocks asynchronous and treat both resets as
asynchronous inputs.

Resets
------

Each reset is active low, asserted asynchronously and released through a
two-flop synchronizer in its own clock domain. Each partition synchronizes
its own copy of ``core_rst_n``, which it takes from the top's pin. Both
resets must stay asserted for at least 160 ns, which is four ``ring_clk``
periods, alone or together. After a release, a reset must stay released
for at least one ``ring_clk`` cycle before it is asserted again.
``core_rst_n`` enters on the south edge four sites east of ``core_clk``,
and ``ring_rst_n`` on the west edge just above ``ring_clk``.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset
     - Effect
   * - ``core_rst_n`` alone
     - All core logic is cleared, including the symbol contexts, ingest,
       transforms, streams, the interpolator, the registers and the sticky
       flags. Symbols in flight are lost, and the coefficient tables keep
       their contents. ``est_valid`` is low from the first cycle of the
       reset, and tones are ignored until the synchronized release. The
       ring node goes on forwarding packets for other nodes and answers
       requests to this node as the Shuksan-CE interface, section Resets,
       gives.
   * - ``ring_rst_n`` alone
     - The ring node is cleared and ``ring_out_valid`` is low. The core
       side abandons a register access that it has not yet performed, so
       an access is performed whole or not at all. A request that arrived
       before or during the reset gets no response.
   * - Both
     - Both of the above.

A tone in the first cycle after the synchronized core reset is released is
taken. A request that starts in the first ring cycle after the
synchronized ring reset is released is answered. After a ring reset the
node starts on a packet boundary and ignores the rest of a packet that was
arriving at the release. In ``test_mode`` the synchronizers pass the raw
resets straight to the flops (section Test mode and scan).

Port timing
-----------

Every budget is a maximum input or output delay for the SoC's side of the
port, and every minimum delay is zero. A budget counts from the mean
arrival of the port's clock at the block's registers, not from the clock
pin. The constraints obtain it with ``at_mean_arrival`` from the
sign-off's ``sdc.tcl``, which names the register clock pin nearest the mean
as the reference pin once the tree is built. The flow therefore reads the
constraints again after clock tree synthesis and before timing repair
(``flow/post_cts.tcl``). Sign-off also holds the registers on port paths
close to that mean, and R11 measured a port skew of 0.170 ns.

The block was closed with every input driven by ``sg13g2_buf_2``, every
output loaded with 20 fF, derates of 5% early and late, and a clock
uncertainty of 0.2 ns for setup and 50 ps for hold. The budgets of the top
level are given in ``constraints/shuksan_ce.MODE.sdc`` for the modes
``func``, ``shift`` and ``capture``, and are derived in the Shuksan-CE
plan, section Port budgets. The table gives the functional mode.

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Ports
     - Clock
     - ``func`` budget (ns)
   * - ``tone_start``, ``tone_slot``, ``tone_symbol``, ``tone0_valid``
       to ``tone3_valid``, ``tone0_data`` to ``tone3_data``
     - ``core_clk``
     - 2.9
   * - ``est_ready`` (input), ``est_valid``, ``est_data``,
       ``est_antenna``, ``est_port``, ``est_index``, ``est_last``
       (outputs)
     - ``core_clk``
     - 3.6
   * - ``ring_in_valid``, ``ring_in_data``, ``ring_out_valid``,
       ``ring_out_data``
     - ``ring_clk``
     - 18.0
   * - ``scan_in[22:0]``, ``scan_out[22:0]``
     - ``core_clk``
     - 2.143
   * - ``scan_in[23]``, ``scan_out[23]``
     - ``ring_clk``
     - 12.0
   * - ``core_rst_n``, ``ring_rst_n``
     - none
     - bounded as crossings (section Clocks)
   * - ``test_mode``, ``scan_en``
     - none
     - held at 0

The tone, estimate and ring budgets are the specification's, and the scan
budgets are the project's. In functional mode the scan ports get 30% of
their chain's clock period outside the block rather than half, because the
partitions' chains cross the die from the west edge to the far
partitions. At half the period the outputs of ``u_ant2`` missed by
0.38 ns after the tree (R07). In ``shift`` and ``capture`` every data and
scan port gets half of the test clock period, 20.0 ns, each way, with
``test_mode`` held at 1 and ``scan_en`` at 1 in ``shift`` and 0 in
``capture``. The raw resets are bounded as crossings in every mode.

The partitions' own budgets split the period equally at every partition
pin, since each partition port is registered inside and the top has a
register beside each pin. They are derived in Antenna partition port
budgets and given in ``constraints/ce_antenna.MODE.sdc``.

Estimate output
---------------

The estimate port is a valid/ready pair on ``core_clk``, and a transfer
takes place in each cycle in which ``est_valid`` and ``est_ready`` are
both high. ``est_valid`` stays high with stable data until the transfer is
taken. ``est_ready`` may fall at any point for any number of cycles, and no
estimate is lost or repeated. For each committed symbol the block sends one
stream of 228 transfers for each antenna and each enabled port, in
port-major order, with ``est_last`` on the last transfer of each stream.
The streams of one symbol never interleave, and all of them leave before
any stream of the next symbol.

The specification's latency limit of 14,500 cycles, from a symbol's last
tone to its last estimate, applies with no backpressure. The bench's run
``test=workload`` measures 7,418 cycles with ``est_ready`` held high. A
stall holds the estimates back, and no latency is specified under
backpressure.

A stall also holds the partitions' ingest buffers. While ``est_ready`` is
low the output buffer and the interpolator fill, and once the 16-word FIFO
ahead of the interpolator is full no partition reads a word, so the
buffers that the next symbol needs are freed later. The tone contract puts
the next ``tone_start`` at least 7,500 cycles after the last tone, and
without backpressure every symbol that keeps the contract is accepted.
Under backpressure this is no longer certain. A ``tone_start`` in or after
the cycle of the previous symbol's last transfer is always accepted. One
that comes earlier may be accepted or dropped, depending on how far the
stall let the previous symbol's streams advance. A dropped symbol is lost
on all four antennas, its tones are ignored, the sticky flag
``overrun`` is set in ``STATUS``, and the drop is counted in ``SYMBOLS``.
The rules are given in full in the Shuksan-CE interface, sections Estimate
output and Buffer release.

Ring
----

The ring carries 16-bit flits on ``ring_clk``, and the block is node 1.
The node number is the parameter ``NODE_ID`` of ``shuksan_ce``, which is
fixed in the hardened netlist. A packet for another node leaves on
``ring_out`` unchanged one ring cycle after it arrived. The node answers
every request addressed to it with a response or an error response to the
request's source node.

The ring carries one request at a time. The SoC's ring master must send no
packet, to any node, until the response to its previous request has come
back. Under this rule nothing passes through the node while it answers.
What a master that breaks the rule can lose, the response times and the
packet formats are given in the Shuksan-CE interface, section Ring, and the
registers in section Registers.

Test mode and scan
------------------

Every flop of the block is on a scan chain, and no chain mixes the two
clocks. The top's ports carry 24 chains, four from each partition and
eight of the top's own. The flow replaces each flop by its scan equivalent after the
floorplan (``flow/scan_replace.tcl``) and stitches the chains in placement
order after global placement (``flow/scan_stitch.tcl``), as ``SCAN_PLAN``
in ``flow/ce_antenna/config.mk`` and ``flow/shuksan_ce/config.mk`` gives
for each level. The chain lengths of a build are written to
``build/BLOCK/reports/scan_chains.txt``. The sign-off configurations of
both levels list the scan ports as inserted by the layout stage, with
``scan_en`` and ``test_mode`` held at 0.

.. list-table::
   :header-rows: 1

   * - Chains at the top's ports
     - Clock
     - Runs through
   * - 0 to 15
     - ``core_clk``
     - the partitions, chains 4a to 4a + 3 through ``u_ant``\ a, which are
       chains 0 to 3 of the partition
   * - 16 to 22
     - ``core_clk``
     - the top's own registers
   * - 23
     - ``ring_clk``
     - the top's ring-side registers

A chain holds at most 1,000 flops. In R26 each partition chain holds 305
flops, and the longest chain at the top's ports 858. The scan shift
simulation (``tests/scan/scan_shift.py``) passed through every chain of the
final netlists of both levels in R26p and R26.

``test_mode`` and ``scan_en`` are static inputs on the west edge, and the
scan ports ``scan_in[23:0]`` and ``scan_out[23:0]`` follow them northwards
on Metal3 beside the upper half of the strip. With ``test_mode`` high the
reset synchronizers pass the raw resets straight to the flops, so the
tester controls reset during scan. Both resets must therefore be held
released while the chains shift, as the scan shift simulation holds them.
With ``scan_en`` high every flop takes its scan input and every clock gate
is open, because each ``ce_clock_gate`` has ``scan_en`` on its test
enable.

The SRAM macros are on no chain, and the wrappers tie their BIST ports
off, so the block offers no memory test at its ports. Only the coefficient
tables can be written and read back, over the ring.

Supply and IR drop
------------------

The block has one supply pair, ``VDD`` and ``VSS``, in a single voltage
domain with no power switches. The top's supply pins are its TopMetal2
straps, which run west to east across the whole die and end at its west
and east edges. The SoC's grid joins them at those ends, since the kit
has no metal layer above TopMetal2. The feed points that sign-off's IR-drop
check uses lie at both ends of every strap and are listed in
``signoff/shuksan_ce.power.toml``, which ``make power-sources`` writes from
the top's floorplan (``flow/shuksan_ce/power_sources.tcl``).

.. list-table::
   :header-rows: 1

   * - Level
     - Supply pins
     - Width (um)
     - Pitch of each net (um)
     - Grid below the pins
   * - ``shuksan_ce``
     - TopMetal2 straps, west to east, ``VDD`` and ``VSS`` alternating
     - 6.0
     - 50.4
     - TopMetal1 straps on the partitions' strap columns and Metal1 rails
       in the strip, Metal5 over the coefficient tables
   * - ``ce_antenna``
     - TopMetal1 straps, south to north, ``VDD`` and ``VSS`` alternating
       38.4 um apart
     - 2.2
     - 76.8
     - Metal1 rails, Metal5 over the macros

The top's ``VDD`` pin has one more TopMetal2 strap, 3.0 um wide, in the
channel between the south and north partitions, which stops 32.5 um
short of the west edge and 10.08 um short of the east edge and is not a
feed point. The top's grid is built in ``flow/shuksan_ce/pdn.tcl`` and the
partition's in ``flow/ce_antenna/pdn.tcl``. The strap positions of a
routed build are in the port records.

The specification's static IR limit is 3% per rail. The drops of the two
levels add, so the limit is shared equally and each level's limits file
sets 1.5%. The top's share counts from the feed points to the partitions'
supply pins and the top's own cells, and the partition's from its
TopMetal1 pins to its cells. The SoC's own drop up to the feed points
is not part of this budget.

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Top
     - Run
   * - Static IR drop, worst rail
     - 0.13%
     - 0.26%
     - R26p, R26
   * - Power in the sustained workload, sign-off's typical corner
     - 14.99 mW each
     - 95.44 mW in all
     - R26p, R26

The release build's figures are in its run record and in the runs table
(Runs).

Routing layers and abstracts
----------------------------

Signals inside the block use the layers below, set by
``MIN_ROUTING_LAYER`` and ``MAX_ROUTING_LAYER`` in each level's
``config.mk``. TopMetal2 carries only power.

.. list-table::
   :header-rows: 1

   * - Level
     - Signal routing
     - Signal pins
     - Power
   * - ``shuksan_ce``
     - Metal2 to TopMetal1
     - Metal4 on the south edge, Metal3 on the west edge
     - Metal1, Metal5, TopMetal1 and TopMetal2
   * - ``ce_antenna``
     - Metal2 to Metal5, with Metal1 for cell pins
     - Metal4 on the south edge
     - Metal1, Metal5 and TopMetal1

The top's abstract ``shuksan_ce.lef`` is written by
``flow/shuksan_ce/views.tcl`` with an obstruction on every layer that the
top's layout uses, Metal1 to TopMetal2, and each obstruction is widened to
the whole die. The SoC therefore routes nothing over the block and reaches
every pin from the die's edge. The abstract declares no halo around the
block, so the spacing between the block and the SoC's cells is the SoC's
choice.

The partition's abstract ``ce_antenna.lef`` is written by
``flow/ce_antenna/views.tcl``. It blocks Metal1 to Metal5 over the whole
partition and, on TopMetal1, only the partition's own supply straps, so
that the top can run buses between them. It declares X and Y symmetry,
because the east partitions are placed mirrored. The top's own flow reads
a routing copy without the Metal5 obstruction and blocks Metal5 over each
partition in its floorplan instead. That copy is not handed off.

Neither abstract carries antenna values. Inside the block, diodes sit at
every partition input and beside each top gate that a partition drives
(``flow/antenna_cells.tcl``). An antenna check of the SoC's routing against
the abstract sees no gate area behind the block's pins, and only a check
of the merged GDS judges them.

The top's own area has no metal fill, because the stock fill read the
partitions through their abstract and placed fill onto their wiring (R09).
Fill of the top's area is left to the chip assembly. The partitions are
filled on Metal1 to Metal5 in their own flow. They carry no TopMetal1 or
TopMetal2 fill, since the top's buses and straps cross them on those
layers, so the chip assembly fills both TopMetal layers over the whole
block.

Estimates
---------

These figures and checks rest on an abstract or on a typical-only SRAM
model, and are therefore estimates:

* The top's sign-off times the partitions through their Liberty views, so
  its slack leaves out paths inside the partitions. The flat timing script
  (``tests/flat_timing/flat_timing.tcl``) reads both levels' routed
  netlists and parasitics to cover them. The top's hand-off Liberty views
  are models of the routed top written over the partitions' views.
* The top's routing, DRC and antenna checks see each partition through its
  abstract. Sign-off's DRC of the top reads the partitions and the SRAMs as
  black boxes and does not check density.
* The top's IR drop runs to the partitions' supply pins, with each
  partition counted at the power of its own run, and the partition's drop
  is added from its own run.
* In CI the top is placed on views of the placed partition, which has no
  clock tree, and the partition's clock is ideal there. These figures
  serve only the early checks, and ``make handoff`` writes the partition's
  views again from its routed database.
* The SRAM of the sky130 reference has only a typical view (1.8 V, 25 C).
  Its delays carry a derate of 10% in place of the cells' 5%, and every
  figure that rests on it is an estimate, including the reference's worst
  slack of +3.660 ns (R09). Its areas are not estimates.

The IHP SRAMs have slow, typical and fast views, so no IHP figure rests on
a typical-only model.

Hand-off views
--------------

The views of both levels are written under ``build/handoff`` by ``make
handoff``, from the routed databases that ``make final BLOCK=shuksan_ce``
or ``make signoff`` builds. The target fails if either level is not routed.
Each Liberty view is written in an OpenROAD session of its own, because with
several corners loaded every view would get the slow corner's clock to
output. The views are written without the SDC's port driver and with no
output load, so that the SoC's timing adds its own.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - View
     - ``build/handoff/shuksan_ce``
     - ``build/handoff/ce_antenna``
   * - GDS
     - ``shuksan_ce.gds``, with the partitions and the SRAMs merged in by
       the flow
     - ``ce_antenna.gds``
   * - LEF
     - ``shuksan_ce.lef``
     - ``ce_antenna.lef``
   * - Liberty
     - ``shuksan_ce_slow.lib`` (1.08 V, 125 C), ``shuksan_ce_typ.lib``
       (1.20 V, 25 C), ``shuksan_ce_fast.lib`` (1.32 V, -40 C)
     - ``ce_antenna_slow.lib``, ``ce_antenna_typ.lib``,
       ``ce_antenna_fast.lib``, at the same corners
   * - Netlist
     - ``shuksan_ce.v``, with each partition as an instance of
       ``ce_antenna``
     - ``ce_antenna.v``
   * - Parasitics
     - ``shuksan_ce.spef``
     - ``ce_antenna.spef``
   * - Constraints
     - ``shuksan_ce.func.sdc``, ``shuksan_ce.shift.sdc``,
       ``shuksan_ce.capture.sdc``
     - ``ce_antenna.func.sdc``, ``ce_antenna.shift.sdc``,
       ``ce_antenna.capture.sdc``

The port records of both levels are written to ``build/handoff`` in the
same run. The SDC files source the sign-off's ``sdc.tcl`` from its
installed location for ``at_mean_arrival``, so a timing session that reads
them needs that file. Read them as sign-off does, with neither
``CE_FLOW_TEST_FREE`` nor ``CE_VIEW`` set in the environment. The first
leaves ``test_mode`` and ``scan_en`` free in functional mode for the flow's
repair, and the second drops the partition's port drivers for its views.

The sky130 reference netlist is built by ``make sky130`` as
``build/sky130/shuksan_ce.v``, a flat netlist of the same RTL with the
sky130 wrappers, with its timing reports at 90 MHz (ss, 1.60 V, 100 C)
under ``build/sky130/reports``. It has no scan chains and is not part of
the IHP hand-off.
