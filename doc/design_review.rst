Shuksan-CE design review
========================

The plan was reviewed against the requirements before design work, by
working concrete cases through it. Each finding below was shown with a
failing case, and the specification now carries its fix. The bench runs are
those of ``tb/shuksan_ce_tb.sv``, named by their ``+test`` argument.

Findings on the plan
--------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - With c(2m) = c(2m+1) = 0 the reference is (1 + j) / sqrt(2). No sign
       change or I/Q swap of the tone removes it, so every estimate comes out
       rotated by 45 degrees.
     - high
     - Despreading with one adder per component, I' = aI + bQ and Q' = aQ
       - bI, into 13 bits, with the sqrt(2) gain taken into the scaling and
       the model.
     - Model tests ``test_estimates_match_channel`` and
       ``test_rotated_reference_is_caught``; every bench run compares each
       estimate with the model.
   * - D2
     - est_ready falls for one cycle mid-stream. The registered ready
       reaches a partition several cycles later, while more words are in
       flight than a two-entry skid holds.
     - high
     - Credit-based ``rd_`` stream, a 16-word FIFO ahead of the
       interpolator, and the ``ce_out`` skid at the output.
     - Bench run ``stalls``.
   * - D3
     - At a band edge one tone needs two coefficient sets from a 64-bit
       single-port table in one cycle, so the interpolator stalls.
     - medium
     - All sets of the class are loaded into registers after the class
       decision, and the table is never read during a stream.
     - Bench run ``workload`` (both edges of both combs); model tests
       ``test_interpolator_band_edges`` and ``test_taps`` at TAPS 4, 6 and 8.
   * - D4
     - With ports 2 and 3 unused their results hold I1 and W for ever, and
       with port 0 disabled S5 never starts.
     - high
     - A disabled port's forward transform is skipped and its bank released
       at once.
     - Bench run ``enables``.
   * - D5
     - Under sustained load a symbol is always in flight, so a port disable
       or a table swap skips owed streams or mixes two tables in a stream.
     - high
     - Two-slot symbol context latched at ``tone_start``. A swap sets the
       next context's select, and a write to a table in use is refused.
     - Bench run ``registers``.
   * - D6
     - Asynchronous clock groups leave the handshake paths and raw resets
       without a bound.
     - high
     - No clock groups. Every crossing and raw reset has
       ``set_max_delay -ignore_clock_latency 7.0`` with
       ``set_false_path -hold``.
     - ``signoff run --early`` at both levels in CI (``make ci``).
   * - D7
     - A reset of one clock domain alone breaks the register handshake in
       four ways (stale read data, a spurious write, an access waiting for
       ever, a node released mid-packet).
     - high
     - Each domain's reset also resets the other half of the handshake. The
       node answers with an error while the core is in reset, resets last at
       least four ring cycles, and packets are separated by an idle cycle.
     - Bench run ``resets``.
   * - D8
     - An antenna with 455 tones, or an early ``tone_start``, leaves its
       ingest open, and every later symbol is dropped.
     - medium
     - The top decides acceptance once for all partitions. A new header, a
       span over 5,000 cycles or a stray tone closes the ingest, discards
       it and sets a sticky flag.
     - Bench run ``broken``.
   * - D9
     - With ``tone_start`` beside the first tone, tones 0 to 8 use a stale
       reference, and a carrier away from common resource block 0 needs a
       sequence offset that a fixed jump cannot reach.
     - medium
     - The header leads each antenna's first tone by at least 16 cycles,
       and the jump takes the ``CRB_OFFSET`` register.
     - Bench run ``broken`` (leads of 15 and 16); model tests
       ``test_gold_matches_lfsr`` and ``test_wrong_carrier_offset_is_caught``.
   * - D10
     - The coefficient macros cannot turn sideways in a 330 um strip, and
       the stated die height leaves no room for the partitions' margins.
     - low
     - Macros stacked R0 over MX with pins facing a shared channel, and the
       die derived from the partitions' die sizes.
     - ``make floorplan-check`` and the placed top.

Findings from the second review
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - One antenna misses a tone. The other three start their transforms,
       stream port 0, and then wait for the fourth for ever, so every later
       symbol is refused.
     - high
     - A symbol is committed, and S1 starts, only when all four ingests
       are complete. Otherwise it is discarded on all four before any
       estimate leaves.
     - Bench run ``broken`` (short symbol on one antenna).
   * - R2
     - After a long ``est_ready`` stall at the end of a symbol, the next
       symbol's class decision reloads the coefficient registers while the
       last stream of the previous symbol is still being filtered.
     - high
     - A symbol's coefficients are loaded only after the interpolator has
       finished the previous symbol's last estimate.
     - Bench run ``coefficients``, which holds each symbol's last stream
       until the next symbol's class is decided.
   * - R3
     - A register response has no safe place on a ring that has no ready,
       if the master sends more packets while a request is outstanding.
     - medium
     - The ring carries one request at a time, and the master waits for
       the response before sending any packet.
     - Bench run ``ring``.

Findings on the routed design
-----------------------------

These findings were read from R11 and R11p, the last routed build on the
first outline. Each is covered by a run of the second outline (R12p and
R12), whose record gives the figures.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - The top's die is 2,714 by 2,037 um, 1.33:1 against about 1.6:1, and
       its horizontal channel is 60 um against at most 30 um. The floorplan
       check held the channels to the flow's own settings, so it passed a
       60 um channel.
     - high
     - The partition is 2.3 times as wide as it is high, and both channels
       are about 30 um, rounded so that partition and channel span whole
       strap spacings (plan, Sizes and margins). The floorplan check holds
       the die's aspect to 1.5 to 1.7, both channels to at most 30 um and
       the strip to its planned height, and fails on R11's 60.48 um
       channel.
     - ``make floorplan-check`` on R12 and on the placement of every CI
       run, and the partition's sign-off on its new outline (R12p).
   * - D2
     - The top's own logic is 50,667 cells at synthesis against the
       planned 19,000, most of it the interpolator's 16 products a cycle.
     - medium
     - The plan derives the interpolator rate that the bank schedule needs
       under the worst legal tone contract, at least 0.74 inputs a cycle,
       so the interpolator keeps one input a cycle and the plan's size is
       the measured one.
     - Plan, section Interpolator rate, and bench run ``workload``.
   * - D3
     - The interpolator's ``sum_rows`` to ``rounded`` paths miss setup by
       1.158 ns on 87 endpoints, their registers up to 1,000 um apart in
       the strip.
     - high
     - Each lane has its own window and each lane and part its own
       coefficient registers, kept apart in synthesis, so that the four
       product groups share no register (plan, sections Top level and RTL
       freeze). A region for the interpolator beside the coefficient tables
       had placed at -3.37 ns against -1.52 ns without it, and with the
       estimator's region as well global placement did not converge (R12's
       trials).
     - Placement of R13 at -0.005 ns against R12's -1.306 ns, and the
       routed timing of R13, R14 and R16. The routed repair counts setup
       from 0.4 ns, since each full route moved near-critical paths by up
       to half a nanosecond (R16b, R16c). R16c's sign-off meets setup at
       +0.211 ns and R16f's at +0.227 ns.
   * - D4
     - The bus ``near_sym_gold_x1`` to the north partitions reaches
       767.8 fF, since synthesis merged the four partitions' copies of each
       broadcast register into one flop. 52 slew misses sit at antenna
       diodes that the last repair added, and the top had no routed repair.
     - high
     - The ``near_`` registers keep one copy for each partition, and the
       top repairs slew, capacitance, setup and hold once more on the
       routed database, rerouting only the nets that it changes. The
       partition's outputs are constrained at the 0.35 pF that a north
       partition's pin drives, so that it sizes its output buffers for the
       run to the strip (R13p). The routed repair reads the slow corner at
       sign-off's maximum capacitance and puts repeaters at the drivers of
       nets still over a limit. Its electrical repair holds a fanout
       limit of 12, since OpenROAD counts the diodes that the repair adds
       as loads, and sign-off does not (R16). The sign-offs of R16c and
       R16f find no slew, capacitance or fanout miss.
     - Electrical and timing checks of the sign-off of R12, R13, R14, R16,
       R16c and R16f, sign-off's electrical check of R16b, and R13p's
       sign-off.
   * - D5
     - The top's TopMetal1 straps stand 10.08 um west of the partitions'
       straps and end 1.64 um below them, and bus wires over a partition
       run onto the strap ends (3 shorts and 1 spacing fault).
     - high
     - The partition's straps lie symmetric about its core, at a pitch of
       76.8 um, and the top's continue the columns of ``u_ant0``'s straps.
       The floorplan check compares the columns under ``u_ant0`` and
       ``u_ant3``.
     - ``make floorplan-check``, and sign-off's routing check of R13,
       which passes since the routers' TopMetal1 tracks stand on the
       straps' columns (R13).
   * - D6
     - The stricter antenna reading finds 853 shapes at the top, worst
       ratio 1,423, on nets across a partition's edge, which sign-off
       cannot see since the abstract has no antenna values. Two partition
       gates read 202.8 against 200.
     - high
     - A diode sits beside each partition input and beside each top gate
       that a partition output drives, placed before global routing
       (``flow/antenna_cells.tcl``). Antenna repair counts from nine
       tenths of the limit. The partition's first ECO round then gave
       each input a port buffer, counted the input's diode among the
       buffer's loads and left the port nets without a diode, so that 28
       of the 29 gates over 220 at the top in R13 were those buffers. The
       port buffers now leave the diode on the port's net (R14p).
     - ``make antenna-strict`` on R12p, R12, R13p and R13, and
       ``tests/antenna/port_diodes.tcl`` in ``make own-checks``, which
       fails on R13p with 121 of 122 inputs without a diode.
   * - D7
     - Flat timing reads hold of -0.144 ns from ``tone2_data[5]`` into
       ``u_tone_pipe``, where the top's sign-off reads no such miss. Flat,
       the SDC's mean clock arrival counts the partitions' registers too,
       which moves the reference of every port budget.
     - medium
     - The flat script constrains the ports from the register that the
       top's own timing picks as its reference.
     - ``tests/flat_timing/flat_timing.tcl`` on R12, R16c and R16f. R16c
       read -0.002 ns flat on one path from ``scan_in[11]`` into a
       partition's scan input in functional mode, which sign-off read met,
       behind a top buffer too weak for its wire. R16f, with that buffer
       upsized in the routed repair's stage, passes in every mode. The
       routed repair's stage now gives every partition scan input an
       ``sg13g2_buf_8`` driver (``flow/shuksan_ce/scan_in_drivers.tcl``),
       which on R16c's database picks that buffer and seven more.
   * - D8
     - The bench cannot tell which ring write met a header's core cycle,
       so a write in exactly that cycle is not checked.
     - medium
     - A probe bound to the register file reports the core cycle in which
       each DMRS_ID write is performed, and the bench puts a header's
       ``tone_start`` in exactly that cycle. The header took the new value
       where the interface gave the old, since the context is latched in
       the cycle after ``tone_start``. The plan leaves the case free, so
       the interface now gives the new value. Sign-off's bench may not
       reach inside the design, so the probe is bound only in
       ``tests/probes/run.sh``.
     - Run ``coefficients`` of ``tests/probes/run.sh``.
   * - D9
     - R11p's ECO rounds diverged from R10p's with the same settings and
       thread count.
     - low
     - The release reference is built from a clean checkout at a pinned
       thread count, and a stage run twice is compared by its database's
       checksum.
     - Runs records of R12, R15 and R17, where R15p's databases through the
       global route have R14p's checksums at five threads, and the release
       run's partition at eight threads has R15p's checksums through the
       final database.
   * - D10
     - Sign-off's DRC of R16 marks TM2.bR, 4.56 um between the 6.0 um VSS
       strap and a 3.0 um VDD strap that the grid generator's channel
       repair draws in the horizontal channel, where the kit asks 5 um
       beside a TopMetal2 line over 5 um wide.
     - medium
     - The channel strap moves 0.48 um north with its vias and pin, and
       the TopMetal1 pieces that end in it follow, at the floorplan and,
       for a database built before that, in the routed repair's stage
       (``flow/shuksan_ce/channel_strap.tcl``).
     - Sign-off's DRC of R16c, R16d and R16e, none of which marks TM2.bR.
   * - D11
     - The release run's route stage ran the top's two repair passes in
       the session of its first route, and their full routes ended with 8
       and 32 violations, TopMetal1 shorts over ``u_ant0`` (R17), where
       every full route from a database read back from disk ended clean.
     - high
     - The route stage ends after its first route, and ``make final`` runs
       the routed repair as two stages of one pass each on the database
       read back from disk.
     - R18, the release run with the change, whose two stages' full
       routes and reroutes all ended with no violation, as R16 to R16f
       did.
   * - D12
     - The last routed repair stage of R18 ends with a full route and 34
       diodes after its last check. Its electrical repair had stopped
       after 20 restarts on nets whose global route misses a pin
       (RSZ-0074), and its fallback puts repeaters only on pins over a
       limit in the flow's own extraction, which reads slew about a tenth
       lower than sign-off's. Sign-off found two SRAM data inputs at
       0.697 ns against 0.595 ns on a net driven by an sg13g2_buf_1.
     - high
     - The fallback for what the electrical repair leaves where it stops
       now also puts an sg13g2_buf_8 on the net of each macro input within
       the repair's slew margin (30%) of its limit (``flow/eco.tcl``). The stage still
       ends with a full route after its last check.
     - Not yet covered. The pass ran in R19a's stage and gave one net a
       repeater, and R19a failed sign-off for other causes.
   * - D13
     - A ``tone_start`` 1 to 4 cycles after the last tone of an accepted
       symbol discards that symbol, although all its tones are in, since
       the top decides the commit from the partitions' ingest status,
       which arrives about five cycles after the last tone at the pins.
       The next symbol is then accepted in its place.
     - high
     - A header that finds every antenna's tones complete at the pins
       leaves the ingest's commit pending, and the partitions' status
       commits it later without touching the new header's state
       (``ce_sched_ingest``). An assertion holds that the commit comes
       before the new header's decision.
     - Bench run ``broken``, with the header 1, 2 or 3 cycles after the
       last tone at seed 1 and 4 or 5 cycles after it at seed 2.
   * - D14
     - A core reset asserted within the setup time of the edge at which a
       coefficient table is written clears the registers that drive the
       table's enable, write enable, address and upper data pins at that
       moment, so the word can be written in part or with its upper half
       zero, against the interface's promise that the tables keep their
       contents. A zero-delay simulation and the maximum-delay bound on the
       reset paths cannot show it.
     - high
     - Those registers are cleared synchronously from
       ``u_table_reset_sync``, a ``ce_sync`` of ``core_rst_n`` whose
       assertion is synchronized as well, so the table pins change only at
       ``core_clk`` edges.
     - ``make table-resets`` (``tests/tables/reset_fanin.tcl``), which
       fails where the fan-in of a table pin reaches a register with an
       asynchronous reset, in CI after placement and in the own checks on
       the routed top.
   * - D15
     - A second ``tone_start`` 1 to 4 cycles after a header that left a
       complete symbol's commit pending cleared the antennas' ingest-done
       flags. Each partition reports its ingest once, so the commit never
       came, every partition waited for it, and every later header was
       dropped with ``overrun`` until a core reset.
     - high
     - A header while the commit is pending keeps the flags
       (``ce_sched_ingest``). No other register of the unit that a header
       clears belongs to the pending symbol.
     - Bench run ``broken``, whose two seeds hold four cases. Together
       they put the second header 1 to 4 cycles after the first and the
       first 1 to 3 cycles after the last tone, with all antennas ending
       together or one 10 cycles early, and further symbols follow.

Findings on the second outline
------------------------------

The second outline was reviewed before its first run, working the pin
counts, channel tracks, strap columns, strip and interpolator rate through
the plan and the flow scripts.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1
     - If the grid's strap offset counted to a strap's lower edge, the
       partition's straps would not be symmetric and the top's would stand
       1.1 um and 3.3 um off the partitions' columns.
     - none
     - No fault. R12p's floorplan puts the first VSS strap's centre
       13.44 um inside the core's west edge and the last 13.44 um inside
       its east edge, so the offset counts to the centre.
     - R12p floorplan, and ``make floorplan-check``.
   * - O2
     - The estimator's region spans the strip's height and covers the
       band under ``u_ant0``'s pins, where the west partitions' registers
       must sit.
     - medium
     - Withdrawn with the interpolator's region. The estimator's region
       stands under the central channel again, where the taps arrive, as
       in R11.
     - Placement trials of R12.
   * - O3
     - The tone contract bounds the last tone only from the first one, so
       a symbol whose tones run from 7,000 to 12,000 cycles after its
       header is legal and leaves the next symbol 509 cycles to its
       decision, which drops it.
     - high
     - The contract gains a window rule: the last tone comes at most 5,300
       cycles after the header. The interpolator rate is derived under it.
     - Interface, section Tone contract, and plan, section Interpolator
       rate. The bench does not check the rule. Its tone plans end at most
       5,026 cycles after the header.
   * - O4
     - The strip is sized from cell area measured before the ``near_``
       registers were kept four times, which adds about 261 flops.
     - medium
     - The strip is set from R12's synthesis.
     - R12 floorplan and ``make floorplan-check``.
   * - O5
     - TopMetal1 has two tracks to a routing cell since R07, against three
       then, and about 56 of the 209 nets of a north partition leave its
       pin span sideways through the 29.82 um channel.
     - low
     - None needed by count: at most 39 nets cross any point of the
       channel against about 120 tracks.
     - R12 global route.
   * - O6
     - The plan's channel heights and two flow comments were stale.
     - low
     - Corrected from R12p's floorplan.
     - Plan, section Partition size.
   * - O7
     - No TopMetal2 strap crosses the 29.82 um horizontal channel, so
       TopMetal1 strap pieces there may connect to nothing.
     - none
     - No fault. The TopMetal2 straps stand at a pitch of 25.2 um, so one
       VDD strap (1,204.74 to 1,210.74 um) and one VSS strap (1,229.94 to
       1,235.94 um) cross the channel, and each TopMetal1 piece there
       meets its own net's strap. The grid's channel repair also draws a
       3.0 um VDD strap in the channel, which D10 moves.
     - R12 floorplan, and R12 sign-off LVS and IR drop.
   * - O8
     - The partition's die has 2,248 um2 of room below its goal, so 1% more
       cell area adds a row and breaks it.
     - low
     - None, since the RTL is frozen.
     - Die-area goal of R12p's sign-off.
