R19 Release run with the mended top RTL
=======================================

R19 is ``make signoff`` at commit ``ef44ebc``, run in a fresh clone with
an empty build folder at the pinned count of twelve threads. Since R18,
the top commits an ingest whose tones are all in when the next header
comes before the partitions' status, the registers that drive the
coefficient tables' pins are cleared synchronously from the table reset
(review rows D13 and D14), and the fallback of the routed repair puts
repeaters on the nets of macro inputs within its slew margin (D12). The
partition's RTL is unchanged. The local CI run of the same commit ran
beside R19's first half hour.

Partition
---------

The partition's build took 50 minutes. Its DEF, netlist and global-route
database have R18p's checksums, so R19p's layout is R15p's. Its sign-off
passed every check in 1 hour 48 minutes on three jobs, the lock
included.

.. code-block:: text

   5_1_grt.odb   R18p dea890ee   R19p dea890ee   (md5, first 8 digits)
   6_final.def   R18p 16dc7702   R19p 16dc7702
   6_final.v     R18p 0eb557b5   R19p 0eb557b5
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS ce_antenna: 30 passed; not applicable: frozen, rebuilt, levels, faults

Top
---

The top synthesized to 52,273 cells, as R18's did, and reached its global
route 56 minutes after the partition's views, slower than R18's 32
minutes since the local CI and the partition's sign-off ran beside it.
Its first detailed route kept one violation through its last iterations,
where R18's ended with none.

The first repair stage read -1.60 ns of setup on its own extraction. The
worst path runs from ``scan_in[6]`` to ``u_ant1/scan_in[2]`` through five
sg13g2_dlygate4sd3_1 cells that the global-route stage's hold repair put
in, and which the later timing no longer needs: the
path has 5.3 ns of hold slack at the slow corner and 2.1 ns at the fast
one with them in place, on the placement's parasitics. Sizing in the
stage met setup with its 0.4 ns margin. The stage then stopped in its
new margin pass, since the slew report of a net names its corner when two
corners are loaded, and the pattern of the pass had been tried with one
corner alone.

.. code-block:: text

   worst slack max -1.60
   worst slack min -0.09
       final |       0 |     271 |        0 |      0 |    50 |    -0.0% |    0.400 | ...
   [ERROR FLW-0864] no slew check of net near_cfg_port_enable\[0\]: max slew
   Pin near_cfg_port_enable[4]$_DFF_P_/SCD ^ (corner slow)
   Error: eco_stage.tcl, 29 FLW-0864

``make final`` for the top thus failed, the top's sign-off and the own
checks did not run, and ``make signoff`` ended with status 2 after
2 hours 40 minutes. Commit ``99bd41c`` takes the corner into the pattern,
checked on R19's routed database with both corners loaded (4 table pins
within the 30% margin on the placement's parasitics).

R19a Repair stage with the mended pattern
-----------------------------------------

R19a is one ``make eco`` on R19's routed database at twelve threads, in
R19's clone with ``flow/eco.tcl`` of commit ``99bd41c``. The stage upsized
three scan input drivers, read -1.60 ns of setup and -0.09 ns of hold,
met setup with its margin by sizing (271 cells resized, 50 pin swaps),
put 11 hold buffers in, and its electrical repair ended without RSZ-0074.
The margin pass found one net to give a repeater. The full route of
60,125 nets ended with one violation, and the reroute after 39 diodes
with two, both a Metal3 spacing of ``scan_out[17]`` with itself at its
pin on the west edge (1.20 to 1.34 um, 525.74 to 525.96 um). Routing that
net again from fresh guides left the same two, and the stage ended with
them.

.. code-block:: text

   [INFO FLW-0843] 1 repeaters on nets over the slew or capacitance limit or near a macro's slew limit
   [INFO FLW-0825] 322 cells added or resized
   [INFO FLW-0831] 60125 nets routed again
   [INFO DRT-0199]   Number of violations = 1.
   [INFO FLW-0846] 39 antenna diodes added
   [INFO DRT-0199]   Number of violations = 2.
   violation type: Metal Spacing
           srcs: net:scan_out[17]
           bbox = (1.2000, 525.7400) - (1.3400, 525.9600) on Layer Metal3

R19a's sign-off at twelve jobs fails on setup and capacitance. Six
endpoints at partition inputs miss setup by up to 0.674 ns, and four
pins are over the 300 fF capacitance limit, in every mode. Both come from
the same cause as the path above: chains of sg13g2_dlygate4sd3_1 cells
that the global-route stage's hold repair put on paths from the top's
registers beside the partitions into the partitions' inputs, each chain
ending in an sg13g2_buf_1 that drives the long wire to the partition's
pin (``hold22099``, 362.9 fF, 2.29 ns of slew). The stage's repairs, on
parasitics estimated from the placement before its full route, ended
with no setup, slew or capacitance miss, so sign-off's extraction of the
routed nets reads these paths much worse than the stage did. The
global-route stage estimated the clock of ``u_ant1`` at 2.77 ns at the
fast corner, on a clock net that its route sends round the partition, and
R19a's extraction puts it at 1.16 ns. That stage's hold repair began
with 208 endpoints short of hold, the worst by 1.75 ns, all named ones at
``u_ant1``'s inputs, and put on them chains of delay cells that hold does
not need. The full route then moved these paths by about 0.9 ns, since
the path above reads -0.48 ns on the flow's own extraction of R19a where
the stage had met it with its 0.4 ns margin (``runs/r21_release.rst``).
Crossings, equivalence, structure, placement, the grid, macros, sign-off's antenna check, routing, DRC on the kit's
main decks, LVS, IR drop (0.38%) and power (96.17 mW) pass, and so do the
bench, gate simulation, coverage and mutants. The record check fails on
setup, cell area (942,500 against 924,005 um2), wire length (3.74 against
3.62 m) and excepted endpoints (4,266 against 4,402). The own
layout checks that had ended by then pass on R19a: the four-state check,
the probes, floorplan and pins, scan shift of both levels (four and 24
chains), the partition's port diodes and the table-reset check.

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.67366 ns (at least 0), near_sym_gold_x2[57]$_DFF_P_/Q to u_ant1/sym_gold_x2[26]; 6 of 12904 endpoints miss, by 1.983 ns in all
   fail capacitance/func/slow_1p08V_125C: 4 pins over; worst hold21594/X 370.5 fF (at most 300), hold22099/X 362.9 fF (at most 300)
   SIGNOFF FAIL shuksan_ce (not signed off): 28 passed; failed: slack, electrical, record; not applicable: frozen, rebuilt, faults
        1   24.1192    0.1774    0.7515    8.3953 ^ hold22098/X (sg13g2_dlygate4sd3_1)
        1    3.4606    0.0308    0.1722    8.5675 ^ hold21828/X (sg13g2_buf_16)
        1  362.9399    2.2880    1.5911   10.1586 ^ hold22099/X (sg13g2_buf_1)

What failed or went unchecked
-----------------------------

R19 does not sign off the top. The repair stages, the finish, the top's
sign-off, the sky130 reference and the own checks did not run in it.
R19a does not sign off the top either: it fails setup and capacitance on
the global-route stage's hold cells. The router's two Metal3 spacing marks
of ``scan_out[17]`` at its pin are not marked by sign-off's routing and
DRC checks. The traces, the top's stricter antenna reading and flat
timing of R19a had not ended when this record was written, and their
verdicts are not recorded here (the partition's antenna reading passed). The margin pass of D12 has run in one stage, found one net
and given it a repeater. Whether R18's slew miss stays away in a release
is not shown. The record check will fail on any new top layout whose
figures move from R18a's in ``runs/signoff.csv``.
