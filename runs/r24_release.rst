R24 and R25 Release runs of the mended top
==========================================

R24 is ``make signoff`` from a clean clone of commit ``ed87c39`` at twelve
threads, the first release run with the present RTL of both levels. The
commit leaves TopMetal1 and TopMetal2 out of the partition's fill, and a
routed repair stage that finds nothing to repair now leaves the routed
database as it read it. R25 is ``make signoff`` from a clean clone of
commit ``f218119``, which adds the notch patches described below. Before
R25's top sign-off began, its clone was moved to commit ``dc008fc``, which
changes ``runs/signoff.csv`` alone. No input of the build differs between
the two commits.

Build
-----

Both runs built the same layouts up to the patches. The partition took
25 minutes in each, and its routed DEF is the same file in both
(md5 ``afb088bd``), with a routed database of the same size as R21p's.
The top took 70 minutes in R24. Its logs match R23's line for line
through the first routed repair stage: 216 hold endpoints at the global
route, 157 nets over the antenna rule after the first route, 336 diodes
and 212 new or resized cells in the stage, and two nets, ``scan_in[10]``
and ``scan_out[17]``, that keep Metal3 spacing marks at their west pins
after a route of their own. The second stage read +0.20 ns of setup and
+0.04 ns of hold and left the database as it was, so the router's
minimum-area patches stay in place.

.. code-block:: text

   [INFO FLW-0848] 2 nets keep their violations after a route of their own
   worst slack max 0.20
   worst slack min 0.04
   [INFO FLW-0847] the route meets setup, hold, slew and capacitance
   [INFO FLW-0868] the routed database is left as it was

R24 sign-off
------------

The partition's sign-off ran on three jobs beside the top's build and
passed, 30 checks, the rtl check among them. The top's failed with 28
checks passed. Slack (setup +0.198 ns, hold +0.015 ns), electrical
limits, equivalence, LVS, levels, the bench, gate simulation, mutants,
power and IR drop passed. The minimum-area marks of R23 are gone, and so
are its Metal2 spacing marks inside ``u_dse`` and its Metal4 mark at
``near_cfg_port_enable[15]``, which came from the second stage's write.
Routing and DRC failed on one mark, a notch of ``scan_in[10]`` at its
west pin. The record check failed as well, since ``runs/signoff.csv``
still held R19b's figures.

.. code-block:: text

   FAIL  routing      5 of 6 items passed, 1744 s
           fail rules/Metal_Spacing/Metal3: 1 in .../routing/violations.txt: scan_in[10] at 1.270 369.610 um
   FAIL  drc          3 of 4 items passed, 2085 s
           fail rule/M3.b: 1 of '5.17. M3.b: Min. Metal3 space or notch: 0.21 μm.' at (1.27, 369.79) in shuksan_ce
   FAIL  record       15 of 17 items passed, 0 s
           fail excepted_endpoints: 4238, recorded as 4266 (within 0.02)
           fail wire_length_um: 3.5845e+06, recorded as 3.7489e+06 (within 7.5e+04)
   SIGNOFF FAIL shuksan_ce (not signed off): 28 passed; failed: routing, drc, record; not applicable: frozen, rebuilt, faults

Power read 95.44 mW, and sign-off notes that each ``ce_antenna`` counts
with the 14.99 mW of its own run. R23's 35.47 mW left the partitions out,
since their sign-off had run in another folder.

Every own check passed on R24: the four-state check, the probes, floorplan
and pins, scan shift of both levels, the traces of the RTL and both
netlists (21,888 transfers), utilization, the partition's port diodes,
the table-reset check, the stricter antenna reading (no shape over 220, 18
standing), flat timing and the clock check.

Notch at the scan pin
---------------------

The pin of ``scan_in[10]`` is a Metal3 rectangle 1.2 um long and 0.24 um
high at the die's west edge. The router leaves it on a 0.2 um wire that
turns north on Metal3 0.24 um past the pin's end and climbs to Metal4
through a via whose Metal3 pad is wider than the wire. The gap between the
pin's end and the turn is 0.14 um wide, under the 0.21 um Metal3 spacing.
The router's own check and the kit's deck mark it as a notch of one net.
The router's report also names ``scan_out[17]``, whose wire runs straight
on past its pin, and neither the router's checker on the routed database
nor sign-off marks it.

``flow/route_patch.tcl`` now follows the routed repair of the top. It runs
the router's checker on a window around each place that the router's
last report names, and fills each spacing mark between shapes of one net
with a rectangle of that net. The checker keeps the design that it first
read, so each round runs in a session of its own, and ``make final``
repeats rounds until one finds nothing. On a copy of R24's routed
database the first patch left a smaller notch between itself and the via
pad, the second filled it, and the checker then found nothing at either
pin. R25 gave the same rounds.

.. code-block:: text

   [INFO FLW-0872] patch on scan_in[10], Metal3, at 1.200 369.500 to 1.340 369.720
   [INFO FLW-0873] 1 patches
   [INFO FLW-0872] patch on scan_in[10], Metal3, at 1.295 369.720 to 1.540 369.915
   [INFO FLW-0873] 1 patches
   [INFO FLW-0873] 0 patches

The record
----------

``runs/signoff.csv`` holds the top's figures of R24's layout, written by
sign-off's ``--record`` in runs of only the checks that give them, on
R24's build after its release sign-off. R25's record check compared its
figures with those.

R25 sign-off
------------

R25 took 2 hours 27 minutes. The partition took 29 minutes and the top 73,
beside R24's sign-off and its figure runs, and the patches added under a
minute. The partition's sign-off passed with 30 checks on three jobs
beside the top's build, the rtl check among them. The top's sign-off ran
for 28 minutes on twelve jobs and passed with 31 checks. The own checks
all passed, and so did flat timing and the clock check on sign-off's
parasitics of both levels.

.. code-block:: text

   PASS  routing      6 of 6 items passed, 900 s
   PASS  drc          3 of 3 items passed, 983 s
   PASS  lvs          11 of 11 items passed, 1047 s
   PASS  record       17 of 17 items passed, 0 s
   figures: ... power_mw=95.44 period_ns=7.142 setup_slack_ns=0.1983 hold_slack_ns=0.01474 ...
   SIGNOFF PASS ce_antenna: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS shuksan_ce: 31 passed; not applicable: frozen, rebuilt, faults
   antenna: pass, 0 shapes over 220, 18 standing
   flat_timing: pass

.. image:: r25_shuksan_ce_routed.png
   :alt: R25's routed top, four partitions in a 2x2 grid over the south strip

TopMetal across the partitions
------------------------------

Sign-off's DRC of the top leaves out a partition that it has signed off in
the same folder, and so it does not see shapes of the two levels that
meet. R23's flat DRC found 5,980 TM1Fil.c and 8,148 TM2Fil.c marks between
the top's TopMetal1 buses and TopMetal2 straps and the partition's
TopMetal fill. The kit's TopMetal1, TopMetal2, TopVia1 and TopVia2 decks,
fillers included, run on R25's merged GDS with the partitions in it,
found nothing in 91 seconds, and the kit's Metal1 to Metal5 filler deck on
the same GDS found nothing in 101 seconds. Both now run as ``make
seam-drc`` among the layout checks, which fails on a copy of R25's GDS
with one TopMetal1 filler shape beside a TopMetal1 bus (one TM1Fil.c
marker). R25's ``make signoff`` ran before that target existed, and the
target passed on R25's build afterwards.

Mends and their tests
---------------------

The present bench and checks were run again on the RTL before each mend.

.. list-table::
   :header-rows: 1

   * - Test
     - RTL before the mend
     - Present RTL
   * - Run ``broken``, review row D15
     - commit ``12d6fb5``'s parent: both seeds stop on the scheduler's
       assertion (``ce_sched_ingest.sv`` line 114)
     - BENCH PASS at both seeds
   * - Run ``broken``, review row D13
     - commit ``42aa30d``'s parent: BENCH FAIL, 102 and 65 errors, the
       first at the symbol whose last tone came 1 cycle before the header
     - BENCH PASS at both seeds
   * - ``tests/tables/reset_fanin.tcl``, review row D14
     - commit ``42aa30d``'s parent, synthesized top: fail, 43 of the 85
       registers in the tables' fan-in
     - pass on the synthesized top and on R24's routed top

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - R23
     - R24
     - R25
   * - Minimum-area marks at sign-off
     - 8,896 Metal2, 701 Metal3, 140 Metal4
     - none
     - none
   * - Spacing marks at sign-off
     - 7 Metal2 in ``u_dse``, ``scan_in[10]``, one Metal4
     - ``scan_in[10]``
     - none
   * - TopMetal filler marks, flat
     - 5,980 and 8,148
     - not run
     - none
   * - Top power
     - 35.47 mW, partitions left out
     - 95.44 mW
     - 95.44 mW
   * - Top sign-off
     - SIGNOFF FAIL, 26 passed
     - SIGNOFF FAIL, 28 passed
     - SIGNOFF PASS, 31 passed

What failed or went unchecked
-----------------------------

R25's clone was moved from commit ``f218119`` to ``dc008fc`` between the
partition's sign-off and the top's, so no single clean checkout ran all
of it. The two commits differ only in ``runs/signoff.csv``, the partition's
and the top's logs of both runs match up to the patches. R26 later ran
the whole target from one clean checkout, at commit ``6b2adf9``, and
gave the same figures.

Sign-off left out the kit's extra DRC rules and the density rules on both
levels, and notes that the partition's inputs were not checked for
antennas at the top. The router's report still names ``scan_out[17]``,
which neither its checker on the routed database nor sign-off marks. The
partitions' Metal1 to Metal5 fill against the top's own shapes is
covered only by the filler deck of ``make seam-drc``, and the other
Metal1 to Metal5 rules between the levels are not run flat.
