R23 Top with hold at the global route and strong drivers at placement
=====================================================================

R23 builds the top at commit ``6daa1c7`` by ``make final
BLOCK=shuksan_ce`` at twelve threads, on a copy of R21p's partition build,
the partition that R22p signed off with the same RTL. The commit returns
the global-route stage's hold repair, which R22 had left to the routed
repair, and gives the drivers of partition inputs more than 500 um away a
stronger master at the placement's resize stage instead of in the routed
repair. The build took 1 hour 50 minutes, its first 25 minutes beside a
CI run.

Placement and global route
--------------------------

The resize stage gave 264 drivers a stronger master, and placed timing
met setup by 0.301 ns in the functional mode. The global-route stage took
14 minutes. Its hold repair found 216 endpoints short of hold, worst
-0.599 ns at ``near_cir_data[59]``, and left the worst of them within its
margin on its own parasitics. The first detailed route ended with 2
violations and 157 nets over the antenna rule.

.. code-block:: text

   [INFO FLW-0867] 264 drivers to a stronger master, on 280 partition input pins over 500 um away
   check_place: shuksan_ce func wns 0.301 tns 0.000
   [INFO RSZ-0046] Found 216 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

Routed repair
-------------

The first routed repair stage read -0.51 ns of setup and -0.46 ns of hold
on its extraction. It added 336 antenna diodes, repaired hold with 3
buffers to +0.051 ns and setup to within its 0.4 ns margin, and changed
212 cells, which legalization moved by 8.2 mm in all. The full route of
58,909 nets fell to 2 violations by its seventh iteration. After 72 and
then 4 more diodes and the reroutes that follow them, two nets kept their
violations, Metal3 spacing marks of ``scan_out[17]`` and ``scan_in[10]``
at their west pins. The second stage read +0.20 ns of setup and +0.04 ns
of hold and found nothing to repair.

.. code-block:: text

   worst slack max -0.51
   worst slack min -0.46
   [INFO FLW-0846] 336 antenna diodes added
   [INFO RSZ-0032] Inserted 3 hold buffers.
   [INFO FLW-0825] 212 cells added or resized
   total displacement       8215.4 u
   [INFO FLW-0848] 2 nets keep their violations after a route of their own
   second stage:
   worst slack max 0.20
   worst slack min 0.04
   [INFO FLW-0847] the route meets setup, hold, slew and capacitance

.. image:: r23_shuksan_ce_routed.png
   :alt: R23's routed top, four partitions in a 2x2 grid over the south strip

Sign-off
--------

Sign-off ran on twelve jobs with ``--record`` and failed, 26 checks
passing. Slack (setup +0.198 ns, hold +0.015 ns), electrical limits,
corners, clocks, crossings, equivalence, the rtl check, the bench,
coverage, gate simulation, mutants, power and IR drop passed. The
routing check failed. The second stage extracts the route before it
decides that nothing needs repair, the extraction drops the router's
minimum-area patches, and the stage then wrote the database. Sign-off
found 8,896 Metal2, 701 Metal3 and 140 Metal4 minimum-area marks, as well
as 7 Metal2 spacing marks inside ``u_dse``, the Metal3 mark of
``scan_in[10]`` and one Metal4 mark at ``near_cfg_port_enable[15]``. The
DRC marked the same spacing and width places and 5,980 TopMetal1 and
8,148 TopMetal2 filler spacings (TM1Fil.c, TM2Fil.c), whose cause is not
known. The LVS and levels checks failed because the partition's sign-off
had run in R22's folder, not in this one, so nothing in the run showed
``ce_antenna``'s GDS clean.
Since commit ``e78fd72`` a stage that finds nothing to repair leaves the
routed database as it read it. The first stage's database, kept as
``5_2_route_before_eco.odb``, holds the route that the fix keeps.

.. code-block:: text

   PASS  electrical   28 of 28 items passed, 161 s
   PASS  slack        57 of 57 items passed, 175 s
   PASS  equiv        6 of 6 items passed, 1068 s
   FAIL  routing      5 of 11 items passed, 2125 s
           fail rules/Min_Area/Metal2: 8896 in .../routing/violations.txt: _00064_ at 222.720 161.700 um, ...
           fail rules/Metal_Spacing/Metal2: 7 in .../routing/violations.txt: u_dse/_03032_ at 1544.158 299.227 um, ...
   FAIL  drc          3 of 8 items passed, 2725 s
           fail rule/TM1Fil.c: 5980 of '5.23. TM1Fil.c : Min. TopMetal1:filler space to TopMetal1 is 3.0 um' at (1510.19, 901.66) ...
   ERROR lvs          11 of 12 items passed, 2331 s
           error inside/ce_antenna: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first
   figures: ... power_mw=35.473 period_ns=7.142 setup_slack_ns=0.1983 hold_slack_ns=0.01474 ...
   SIGNOFF FAIL shuksan_ce (not signed off): 26 passed; failed: routing, drc, lvs, levels; not applicable: frozen, rebuilt, faults, record

The own layout checks ran beside sign-off and passed: the four-state
check, the probes, floorplan and pins, scan shift of both levels (4 and 24
chains, 11,006 flops at the top), the traces of the RTL and both netlists
(21,888 transfers), utilization, the partition's port diodes, the
table-reset check and the stricter antenna reading (no shape over 220 and
none standing on either level).

Before and after
----------------

Figures of the first routed repair stage are the flow's own.

.. list-table::
   :header-rows: 1

   * - Figure
     - R22
     - R23
   * - Hold repair before routing
     - after the tree only
     - after the tree and at the global route
   * - Stronger drivers of long partition inputs
     - 223, in the routed repair
     - 264, at placement
   * - Antenna diodes in the first stage
     - 449
     - 336
   * - Displacement of new and resized cells
     - 27.6 mm
     - 8.2 mm
   * - Violations after the stage's full route
     - 330 after 20 iterations, stopped
     - 2 from the seventh iteration
   * - Top sign-off
     - not run
     - SIGNOFF FAIL, 26 passed; routing, DRC, LVS and levels fail

What failed or went unchecked
-----------------------------

The figures that sign-off wrote to the record were not kept, and
``runs/signoff.csv`` still holds R19b's. Its power figure, 35.47 mW
against R19b's 96.16 mW, is not explained. Flat timing and the clock
check, which read sign-off's parasitics, were not run. The cause of the
TopMetal filler spacing marks is not known. Whether the first stage's
database, with the router's patches, passes the routing check, and
whether the 7 Metal2 spacing marks in ``u_dse`` and the mark at
``near_cfg_port_enable[15]`` are on it too, is not known. The fix of the
second stage has run only on a copy of that database, where the stage
left it unchanged. Both levels still want one
``make signoff`` from a clean checkout.
