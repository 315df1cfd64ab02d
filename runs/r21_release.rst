R19b and R21 Hold cells made buffers in the routed repair
=========================================================

R19a's misses came from the global-route stage. Its estimate of
``u_ant1``'s clock net, which its route sends round the partition from a
leaf buffer south of ``u_ant3``, put that clock 1.6 ns later at the fast
corner than the extraction of the routed net does, and its hold repair put
chains of up to eight delay cells on the partition's inputs. Since commit
``7c5012b`` the routed repair makes hold cells on paths within its setup
margin into plain buffers, as far as the hold slack at each cell's output
less the hold margin allows (``ECO_HOLD_CELL_RELEASE``). A delay cell
becomes an sg13g2_buf_2, which fits in its place, and an sg13g2_buf_1 an
sg13g2_buf_4. The cells stay, so that no net changes its pins.

.. code-block:: text

   R19 global route, fast corner:  u_ant1/core_clk  2.771 ns  (clknet_leaf_4_core_clk, 0.964 pF)
   R19a extraction, fast corner:   u_ant1/core_clk  1.16 ns   (same net, 0.723 pF)
   [INFO RSZ-0046] Found 208 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% |  -1.750 | -169.359 | u_ant1/sym_gold_x1[12]

R19b Repair stage on R19's route
--------------------------------

R19b is one routed-repair stage of commit ``7c5012b`` on R19's routed
database, in a copy of R19's build at twelve threads. Two earlier forms
of the stage were tried there first. Removing the 609 cells (commit
``0bbfb56``) gave the incremental global route as many changed nets, and
its detailed route still held 2,979 violations after nine iterations,
2,818 of them TopMetal1 shorts over the partitions, where R19a's had 67
after four. It was stopped. Swapping the cells without a new extraction
(``f9388ca``) stopped at the first timing repair on EST-0104.

The stage read -1.60 ns of setup and -0.09 ns of hold, as R19a's did,
made 609 hold cells on 97 paths into buffers, and met setup with its
0.4 ns margin by sizing 88 cells. Hold repair then put 11 hold buffers
in, and the electrical repair put in 37 buffers and resized 30 cells, 745
cells in all. The full route of 60,125 nets ended with one violation, as
R19a's did.
After 52 and then 3 diodes the routes ended with the two Metal3 spacing
marks of ``scan_out[17]`` at its west pin that R19a's route left.

.. code-block:: text

   worst slack max -1.60
   worst slack min -0.09
   [INFO FLW-0865] 609 hold cells to become buffers, on 97 paths within the setup margin
       final |       0 |      88 |        0 |      0 |    50 |    +0.0% |    0.400 | ...
   [INFO RSZ-0032] Inserted 11 hold buffers.
   [INFO FLW-0825] 745 cells added or resized
   [INFO FLW-0848] 1 nets keep their violations after a route of their own

.. image:: r19b_shuksan_ce_routed.png
   :alt: R19b's routed top, four partitions in a 2x2 grid over the south strip

The copy's ``make eco`` then ran the flow again from synthesis, since the
fresh clone's files were newer than the copied results. It was stopped
in its global route. Its synthesis, floorplan and placement had R19's
checksums, the stage's routed database was untouched, and the finish ran
as ORFS's own steps (``do-5_3_fillcell do-5_route do-5_route.sdc
do-finish do-gds``) on that database.

R19b's sign-off ran on four jobs beside R21 with ``--record`` and failed
on slack and electrical. Setup is met by 0.058 ns, inside the
interpolator, and the partition inputs that R19a missed by up to
0.674 ns now have 3.8 ns and more on the partition's Liberty view. Hold misses by 0.002 ns at one input,
``tone_symbol[1]`` to ``u_tone_pipe.tone_symbol_pin[1]``, in every mode
at the fast corner. Three nets from the registers
``near_sym_gold_x1[79]``, ``[83]`` and ``[87]`` in the south strip to
``u_ant2``'s pins in the channel, 700 um north of them, carry up to
488.3 fF against 300 fF and 3.07 ns of slew against 2.51 ns. Their
sg13g2_sdfrbpq_1 flops drive them with no buffer, and R19a's sign-off
did not mark them, so R19b's full route lengthened them. Everything else
passes, IR drop (0.38%), power (96.16 mW), the bench, gate simulation,
coverage and mutants among it. The record was written, not compared,
and ``runs/signoff.csv`` now holds R19b's figures.

.. code-block:: text

   fail hold/func/fast_1p32V_m40C: -0.002372 ns (at least 0), tone_symbol[1] to u_tone_pipe.tone_symbol_pin[1]$_DFF_P_/D; 1 of 12893 endpoints miss
   fail capacitance/func/slow_1p08V_125C: 3 pins over; worst near_sym_gold_x1[79]$_DFF_P_/Q 488.3 fF (at most 300), near_sym_gold_x1[83]$_DFF_P_/Q 433.6 fF (at most 300)
   fail slew/func/slow_1p08V_125C: 6 pins over; worst near_sym_gold_x1[80]$_DFF_P_/SCD 3.073 ns (at most 2.507), near_sym_gold_x1[79]$_DFF_P_/Q 3.073 ns (at most 2.507)
   figures: ... cell_area_um2=9.3939e+05 wire_length_um=3.7489e+06 power_mw=96.162 period_ns=7.142 setup_slack_ns=0.058006 hold_slack_ns=-0.002372 ...
   SIGNOFF FAIL shuksan_ce (not signed off): 28 passed; failed: slack, electrical; not applicable: frozen, rebuilt, faults, record

The own layout checks pass on R19b with R19p inside: the four-state
check, the probes, floorplan and pins, scan shift of both levels (4 and
24 chains), the traces of the RTL and both netlists (21,888 transfers),
utilization, the partition's port diodes, the table-reset check and the
stricter antenna reading, which finds no shape over 220 and none standing
above 200 on either level. Flat timing fails. In the functional mode a
path into ``u_ant1``'s ``tone_data_q[1]`` misses setup by 0.003 ns
through five of the global-route stage's delay cells, which the repair
stage left, and the partition's own hold cell on it. In the shift and capture
modes, ``core_rst_n`` reaches ``u_ant2``'s readback registers through the
partition's reset synchronizer, which test mode bypasses, 0.884 ns after
its 7 ns budget, since an sg13g2_buf_4 drives 0.77 pF to ``u_ant2``'s
reset pin. Hold misses by 0.002 ns as at sign-off.

.. code-block:: text

   flat_timing: problem func slow: setup slack -0.002729 ns
   flat_timing: problem shift slow: setup slack -0.883555 ns
   flat_timing: problem capture slow: setup slack -0.883555 ns
   flat_timing: problem func fast: hold slack -0.002372 ns
   flat_timing: FAIL

R19c Second stage
-----------------

R19c is the same stage run once more on a copy of R19b's build, as
``make final`` runs two, at twelve threads. It read +0.06 ns of setup and
+0.01 ns of hold on its extraction, made 10 hold cells into buffers,
repaired setup with 7 repeaters, and its electrical repair stopped after
holding 20 nets whose global routes miss pins (RSZ-0074), after which 5
nets got repeaters. 76 cells were added or resized, and the full route of
60,149 nets ended with the same two marks of ``scan_out[17]``. Only
sign-off's slack and electrical checks were run on it (``--only``). Hold
and the three long nets into ``u_ant2`` now pass, and a new net over the
capacitance limit and nine setup endpoints on the ring's register path
fail.

.. code-block:: text

   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst fanout22612/X 369.2 fF (at most 300)
   fail setup/func/slow_1p08V_125C: -0.089224 ns (at least 0), u_regs.table_request$_SDFFE_PN0P_/Q to u_ring_node.u_access.reg_write_data[30]$_DFFE_PP_/D; 9 of 12904 endpoints miss, by 0.4612 ns in all
   figures: period_ns=7.142 setup_slack_ns=-0.089224 hold_slack_ns=0.017251

R21 Release run
---------------

R21 is ``make signoff`` at commit ``7c5012b`` in a fresh clone with an
empty build folder at twelve threads, beside R19b. R20, the same run at
``0bbfb56``, and R21's first start at ``f9388ca`` were stopped within
their partition builds once R19b had shown those stages' faults.

The partition's build took 35 minutes, and its DEF, netlist and
global-route database have R19p's checksums. Its sign-off on three jobs,
beside the top's build, failed the rtl check alone, with 193 registers
whose next states differ and 13 registers of the RTL without a partner in
the netlist, as the first of R15p's three sign-offs did. The same check
run alone on R21p's files (``--only rtl``) passed in 20 seconds, as it
did in R19p's full sign-off on the same netlist.

.. code-block:: text

   6_final.def   R19p 16dc7702   R21p 16dc7702   (md5, first 8 digits)
   6_final.v     R19p 0eb557b5   R21p 0eb557b5
   FAIL  rtl          4 of 6 items passed, 5171 s
           fail registers: 193 of 1219 registers' next states differ from the RTL: u_fft.u_butterfly.second_difference_i[10], ...
           note: 13 registers of the RTL have no partner: u_fft.u_multiplier.operand_difference_q[0], ...
   SIGNOFF FAIL ce_antenna (not signed off): 29 passed; failed: rtl; not applicable: frozen, rebuilt, levels, faults

The top's synthesis, placement and clock tree have R19's checksums, and
the log of its global-route stage matches R19's line for line but for
run times (208 and then 128 endpoints short of hold). Its first detailed
route ended with one violation, as R19's did. Its first routed repair stage logged the same
lines as R19b's up to its reroute after the diodes. The run was stopped
there, 3 hours after its start, since its second stage and the top's
sign-off could not end within the session.

Before and after
----------------

Both stages ran on R19's routed database. Figures are sign-off's, and
flat timing is the project's own check.

.. list-table::
   :header-rows: 1

   * - Figure
     - R19a
     - R19b
   * - Hold cells made buffers
     - none
     - 609
   * - Setup (ns)
     - -0.674, 6 endpoints at partition inputs
     - +0.058
   * - Hold (ns)
     - +0.005
     - -0.002, one input
   * - Pins over the capacitance limit
     - 4, worst 370.5 fF
     - 3, worst 488.3 fF
   * - Pins over the slew limit
     - none
     - 6, worst 3.073 ns
   * - Cell area (um2)
     - 942,500
     - 939,386
   * - Flat timing
     - not recorded
     - fails, -0.884 ns in the test modes
   * - Verdict
     - SIGNOFF FAIL, 28 passed
     - SIGNOFF FAIL, 28 passed

R19c, the second stage on R19b, reads -0.089 ns of setup on 9 endpoints,
+0.017 ns of hold and one pin at 369.2 fF on sign-off's slack and
electrical checks alone.

What failed or went unchecked
-----------------------------

No ``make signoff`` has yet given SIGNOFF PASS at both levels with the
present RTL. R21's partition failed sign-off's rtl check, which passes
alone on the same files, and its top was stopped in its first repair
stage. R19b is a stage run by hand on R19's build, one where ``make
final`` runs two, and R19c, the second, was judged by sign-off's slack and
electrical checks alone. The global-route stage's estimate of a clock net that
its route sends round a partition is not mended: the routed repair now
takes out what its hold repair put in without need, and that repair
still spends about 32 minutes on it. The router's two spacing marks of
``scan_out[17]`` stay. R21's rtl failure and R15p's came while another
build ran beside the sign-off, and their cause is not known.
