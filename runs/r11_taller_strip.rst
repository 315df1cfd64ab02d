R11 Taller strip, global-route repairs and TopMetal1 tracks
===========================================================

R10 found that the top's repairs after global routing could not work in
the band between the coefficient tables, which was full. R11 gives the
strip room, turns the global-route stage's repairs on, and corrects the
top's TopMetal1 tracks, which the first routed trial showed to be too
close. The partition takes the 0.35 ns ECO margin of R10p in the same
pass. Every run of the top used eight threads to a stage, the partition
seven. The trials R11a and R11b read R09's partition views, and R11 read
R11p's.

Room in the strip
-----------------

The strip was sized for the top's cells at 53% of its area, yet its rows
were 69% full at global placement, since the count at synthesis leaves out
the scan flops' larger cells, the tables' keep-outs and the cut rows. The
strip is now sized at 45% (``STRIP_UTILIZATION``), which makes it 593.46 um
high in place of 514.08 and the die 2,714.40 by 2,037.42 um.

.. code-block:: text

   R09  [INFO GPL-0019] Utilization:                    69.091 %
   R11  [INFO GPL-0019] Utilization:                    58.795 %

The rows above the upper table now go before global placement, so that
their 356 cells are placed by global placement instead of being pushed
into the band's top rows by legalization, where R09's 40 um bins reached
129% of the rows' area. After detailed placement the band's bins read 45%
to 74% (R11a, the first trial), against 84% to 129% in R09.

Repairs on global-route parasitics
----------------------------------

The global-route stage now repairs slew, capacitance, setup and hold, in
two rounds (``flow/shuksan_ce/post_global_route.tcl``), after the 22 clock
buffers whose nets span more than 1,000 um become ``sg13g2_buf_16``. In
R11a no legalization moved a cell further than 45.4 um, where R10b's moved
cells 439 um.

.. code-block:: text

   R11a  Found 142 endpoints with setup violations.
         0* ... -0.642 ... final ... -0.112 (first round)
         Inserted 282 hold buffers.
         final ... -0.094 (second round)
         max displacement           45.4 u
         Total  1877042  528165  28.14%  0 / 0 / 0

TopMetal1 tracks
----------------

R11a's detailed route stalled at about 3,000 violations from its third
iteration on, 1,787 spacing faults and 1,249 shorts, all on TopMetal1 over
``u_ant0``. The spacing faults read were 0.64 um wide, the gap between two
wires on neighbouring tracks. TopMetal1 wires are 1.64 um wide at 1.64 um
spacing, but the technology LEF gives a pitch of 2.28 um, on which the top
laid its tracks. The global router therefore counted three wires to each
7.2 um cell where two fit. R09 routed on the same tracks with fewer nets
across ``u_ant0``: 125 with TopMetal1 guides over it, against 153 in R11a,
55 of which are driven by the stage's new hold buffers.
The run was stopped.

.. code-block:: text

   R11a  [INFO DRT-0199]   Number of violations = 3442.    (iteration 3)
         [INFO DRT-0199]   Number of violations = 3040.    (iteration 9)
         Viol/Layer      Metal5 To..l1
         Metal Spacing        4   1787
         Short                0   1249

The top's tracks on TopMetal1 are now 3.28 um apart
(``flow/shuksan_ce/make_tracks.tcl``). The partition routes no signal on
TopMetal1 and keeps the LEF's pitch. R11b ran the global-route stage alone
from R11a's clock-tree database with those tracks. The router's TopMetal1
resources fell from 271,155 to 180,628, and it still ended without
overflow, at -0.157 ns after its repairs.

Partition
---------

R11p routed the partition again from R09's global route with the ECO's
setup margin at 0.35 ns and the new final electrical repair
(``ECO_FINAL_REPAIR``). That repair found 13 slew and 7 capacitance pins
inside its 30% margins, but changed no cell, so the final route only
checked the last round's wiring again. The three rounds themselves
diverged from R10p's in the second round (11 cells resized against 4),
with the same settings and thread count, so the router does not repeat
exactly here. Sign-off passes every check.

.. code-block:: text

   R11p  ECO rounds 1 to 3: worst slack max 0.22, 0.26, 0.30
         [INFO FLW-0825] 0 cells added or resized
         SIGNOFF PASS ce_antenna: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
         figures: power_mw=15.156 setup_slack_ns=0.16137 hold_slack_ns=0.056464 cell_area_um2=2.2881e+05

.. list-table::
   :header-rows: 1

   * - Figure
     - R09
     - R10p
     - R11p
   * - Setup slack, slow corner
     - -0.062 ns, 3 endpoints
     - +0.135 ns
     - +0.161 ns
   * - Hold slack, fast corner
     - +0.038 ns
     - +0.060 ns
     - +0.056 ns
   * - Electrical
     - passed
     - 2 slew pins over by 0.032 ns
     - passed
   * - Power, sustained workload
     - 15.14 mW
     - not run
     - 15.16 mW
   * - Checks passed
     - 28 of 29
     - 3 run
     - 29 of 29

The partition's abstract LEFs are unchanged by the new route, and its three
Liberty views were written again, one corner to a session. The stricter
antenna reading still finds the two gates at 202.8 of R09.

Top
---

R11 built the top from its synthesis with every change above and R11p's
partition views, in 2 hours 5 minutes. Its placement came out worse than
R11a's, at -2.023 ns after the placement repair against -0.141 ns, on the
interpolator's paths from ``sum_rows`` to ``rounded``. Those registers are
spread over 1,000 um or more of the strip in both runs, and which of their
adder paths gets the long wires changes from one placement to the next.
The global-route stage's repairs took setup from -1.101 to -1.092 ns on
that path and met hold with 271 buffers. No legalization in that stage
moved a cell further than 50.6 um, and the route ended without overflow.
Detailed placement still moved 48 cells by more than 100 um, up to
682.9 um (R09: 698.0 um). They are ``buf_8`` wire buffers that the repair
after global placement put on the north buses over the partitions, where
there are no rows, and legalization took them down into the strip. Several
of them are among sign-off's slew misses.

.. code-block:: text

   R11  3_5 place    final ... -2.023 ... u_interp/rounded\[82\]$_DFF_P_/D
        4_1 cts      final ... -0.726 ... u_interp/rounded\[83\]$_DFF_P_/D
                     [INFO RSZ-0032] Inserted 1017 hold buffers.
        5_1 grt      final ... -1.092 ... u_interp/rounded\[82\]$_DFF_P_/D
                     Total  1786515  530383  29.69%  0 / 0 / 0

The detailed route fell to 8 violations in its 20 iterations, where R11a's
had stalled at 3,040. Antenna repair then added 563 and 19 diodes, each
round followed by a full route, which ended at 17 and 21. The routed ECO's
two passes over the violating nets raised the count to 25 and then 29,
where R09's passes had taken 36 to 4. All but one lie on TopMetal1, and
most are shorts or spacing faults between a bus wire that comes down over
``u_ant0`` or ``u_ant3`` and the end of one of the top's TopMetal1 supply
straps, which stop at y = 603.16 um, 1.64 um below the partitions. Under
``u_ant0`` the top's straps stand 10.08 um west of the partition's own, so
the free TopMetal1 columns between the partition's straps run onto the
top's straps at the strip's edge. The detailed route took 31 minutes, and
the antenna rounds and passes about an hour more.

Sign-off of the top passes 24 checks and leaves slack, electrical,
routing, DRC and LVS open. The clock slew and port skew of R09 are met,
at 104 ps and 0.170 ns, since the 32 long clock nets have ``sg13g2_buf_16``
drivers. The clocks check still failed, because the pending row for R09's
clock misses was listed and nothing failed under it. With that row
removed, the clocks check alone passes 24 of 24. Of the 93 slew misses, 52 are at antenna diodes that the repair
after detailed routing added, 20 at the global-route stage's wire buffers
and 11 at the top's ``rd_data`` registers, which capture the partitions'
readback ports. The worst is at the enable of one of the interpolator's
clock gates. The capacitance misses are on the north buses that cross ``u_ant0``. The top
has no routed ECO round to repair them.

.. code-block:: text

   R11  OPEN  slack  setup/func/slow_1p08V_125C: -1.1582 ns,
              u_interp/g_lane[1].g_part[1].sum_rows[71]$_DFF_P_/Q to u_interp/rounded[82]$_DFF_P_/D;
              87 of 11865 endpoints miss, by 24.64 ns in all
              hold/func/fast_1p32V_m40C: -0.034974 ns,
              u_interp/g_lane[0].g_part[1].sum_rows[86]$_DFF_P_/Q to u_tone_pipe.pin_data[14]$_DFF_P_/SCD
        OPEN  electrical  slew/func/slow_1p08V_125C: 93 pins over; worst
              u_interp/g_phase[0].g_set[1].g_word[0].u_gate.u_cell/GATE 3.649 ns (at most 2.507)
              capacitance/func/slow_1p08V_125C: 27 pins over; worst near_sym_gold_x1[112]$_DFF_P_/Q 767.8 fF
        OPEN  drc  rule/TM1.a: 2 at (893.58, 603.15); rule/TM1.b: 1 at (1801.46, 602.94)
        figures: power_mw=94.496 setup_slack_ns=-1.1582 hold_slack_ns=-0.034975 cell_area_um2=9.0343e+05

.. list-table::
   :header-rows: 1

   * - Figure
     - R09
     - R11
   * - Strip, die
     - 514.08 um, 2,714.40 x 1,958.04 um
     - 593.46 um, 2,714.40 x 2,037.42 um
   * - Setup slack, slow corner
     - -2.977 ns, 338 endpoints, -122.9 ns in all
     - -1.158 ns, 87 endpoints, -24.6 ns in all
   * - Hold slack, fast corner
     - -0.144 ns, 26 endpoints
     - -0.035 ns, 46 endpoints
   * - Slew and capacitance misses, slow corner
     - 98 and 39
     - 93 and 27
   * - Clock slew, port skew
     - 237 ps, 0.523 ns
     - 104 ps, 0.170 ns
   * - TopMetal1 faults in sign-off's routing check, DRC
     - 4, 1
     - 4, 3
   * - Power, sustained workload
     - 94.1 mW
     - 94.5 mW
   * - IR drop, worst rail
     - 0.37%
     - 0.25%
   * - Cells and macros over the die less the partitions
     - 64.6%
     - 57.2%

The project's own checks ran on R11's final netlists and layouts. The scan
shift passes at both levels (24 chains at the top, 783 flops at most), the
traces of the RTL, the IHP netlists and the sky130 netlist are identical,
the floorplan check passes with its two pending rows, and the stricter
antenna reading finds 853 shapes at the top, worst ratio 1,423.4 (R09:
1,056 and 1,622). Flat timing fails on the setup miss above and on hold of
-0.144 ns at the slow corner and -0.090 ns at the fast one, from the input
port ``tone2_data[5]`` to ``u_tone_pipe.pin_data[53]``. Every path through a
partition boundary meets. The layouts are in
``runs/shuksan_ce_routed.png`` and ``runs/ce_antenna_routed.png``.

Open
----

The top's timing now rests on the interpolator's placement, which moved
from -0.141 ns in R11a to -2.023 ns in R11 with small changes to the
inputs. The routing faults need the top's TopMetal1 straps to leave the
partitions' free columns open at the strip's edge, for instance by lining
them up with the partitions' own straps or ending them further from the
partitions. The north buses need their repeaters where the rows are, or
none from that repair. Neither was tried in R11. The sky130 reference was not built
again, since its RTL and flow did not change.
