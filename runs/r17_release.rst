R17 Release run from a clean checkout
=====================================

R17 is ``make signoff`` at commit ``e2b333b``, run in a fresh clone of the
repository with an empty build folder at the pinned count of eight
threads (``NUM_CORES=8``). It builds the partition to GDS, writes its
views, runs the partition's sign-off on six jobs beside the top's build,
builds the top, and then runs the top's sign-off, the sky130 reference and
``make own-checks``. R16f's sign-off, own checks and ``--release`` run
ran beside it on the remaining cores.

Partition
---------

The partition's build took 68 minutes, 57 of them in the route stage. Its
databases are identical to R15p's from the synthesis to ``6_final.odb``,
and its GDS differs from R15p's only in the dates in its headers, although
R15p was built at five threads from commit ``1843e8c`` and R17p at eight
from ``e2b333b``. The partition's stages thus repeat exactly, at either
thread count, and the changes to the routed repair since R15p do not
reach the partition. Its sign-off passed every check in 68 minutes with
R15p's figures, and its record check found every figure equal to those in
``runs/signoff.csv``.

``signoff run --release`` on R17p, run after the release run was stopped,
is a SIGNOFF PASS as well, with 30 checks passed in 67 minutes.

.. code-block:: text

   6_final.odb   R15p cea19630   R17p cea19630   (md5, first 8 digits)
   6_final.gds   same records, dates in BGNLIB and BGNSTR aside
   PASS  mutants      2 of 2 items passed, 3808 s
   PASS  drc          3 of 3 items passed, 4077 s
   PASS  record       17 of 17 items passed, 0 s
   figures: ... power_mw=14.992 period_ns=7.142 setup_slack_ns=0.43541 hold_slack_ns=0.058802 ...
   SIGNOFF PASS ce_antenna: 30 passed; not applicable: frozen, rebuilt, levels, faults

Top
---

The top's build reached its global route 31 minutes after the
partition's views were written, and its first detailed route ended with
no violation after 32 minutes, with the same counts at each iteration as
R16's. Its floorplan differs from R16's only by the channel strap that
``flow/shuksan_ce/channel_strap.tcl`` has moved since. The routed repair
then ran its two passes in the route stage's own session, where R16's
repair ran as ``make eco`` on a database read back from disk.

The first pass read the same -0.27 ns of setup and -0.31 ns of hold as
R16's, added the same 271 diodes, and changed 261 cells where R16's,
before the fanout limit and the setup margin of R16b and R16c, changed
204. Its full route of 59,023 nets ended with 8 violations, seven
TopMetal1 shorts over ``u_ant0`` and one Metal3 spacing fault at
``scan_in[9]`` by the west edge, where each full route of R16 to R16f
ended with none. After 52 diodes and the reroutes of the nets with
violations, 17 violations stayed on 5 nets. The second pass read +0.06 ns
of setup and +0.03 ns of hold, changed 75 cells, and its full route of
59,055 nets ended with 32 violations, 28 TopMetal1 shorts and 4 Metal3
spacing faults, and with 39 after 15 more diodes. The run was stopped 2
hours 58 minutes into the route stage, in a reroute of 6 nets, since the
top's finish, its sign-off of about an hour and the own checks could no
longer end within the session. The top has no verdict from R17.

.. code-block:: text

   Took 1944 seconds: detailed_route ... -droute_end_iter 20
   [INFO FLW-0824] final repair, pass 1
   worst slack max -0.27
   worst slack min -0.31
   [INFO FLW-0846] 271 antenna diodes added
   [INFO FLW-0825] 261 cells added or resized
   [INFO FLW-0831] 59023 nets routed again
   [INFO DRT-0199]   Number of violations = 8.
   [INFO FLW-0848] 5 nets keep their violations after a route of their own
   [INFO FLW-0824] final repair, pass 2
   worst slack max 0.06
   worst slack min 0.03
   [INFO FLW-0825] 75 cells added or resized
   [INFO FLW-0831] 59055 nets routed again
   [INFO DRT-0199]   Number of violations = 32.
   [INFO FLW-0846] 15 antenna diodes added
   [INFO DRT-0199]   Number of violations = 39.
   [INFO FLW-0822] routing 6 nets with violations again

The shorts lie where R15's did, over the partitions, where the
partition's abstract and the top's Metal5 obstruction leave TopMetal1 as
the only free layer. Why the full routes in the session of the first
route end with violations, where the same full routes on a database read
back from disk ended clean in R16, R16b, R16c and R16f, is not known. The
in-session check that missed R16d's slew pins is a second difference
between the two.

Commit ``57285ed`` therefore ends the top's route stage after its first
route, and ``make final`` runs the routed repair as two stages of one
pass each on the database read back from disk, as R16 to R16f were made.
No release run has been made with it.

At these times a release run at eight threads takes over seven hours:
the partition and its views 68 minutes, the top 31 minutes to its global
route, its route stage over three hours, the finish about 15 minutes, the
top's sign-off about an hour, and the own checks about an hour, of which
the stricter antenna reading of the top takes 38 minutes.

Wall time by stage
------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Partition
     - Top
   * - Synthesis
     - 27 s
     - 98 s
   * - Floorplan
     - 6 s
     - 27 s
   * - Placement
     - 2 min 11 s
     - 6 min 33 s
   * - Clock tree
     - 41 s
     - 2 min 19 s
   * - Global route
     - 4 min 15 s
     - 17 min 32 s
   * - Detailed route with the routed repair
     - 57 min 3 s
     - stopped after 2 h 58 min (first route 32 min, first pass about
       1 h 40 min)
   * - Fill, GDS and reports
     - 1 min 12 s
     - not reached
   * - Sign-off
     - 68 min, beside the top's build
     - not reached

What failed or went unchecked
-----------------------------

R17 does not give the top a verdict, and its top is not routed clean.
The top's finish, its sign-off, the sky130 reference and ``make
own-checks`` did not run in R17. The partition's sign-off and the
identity of its databases with R15p's are R17's only results, and the
top's release reference stays R16f, built stage by stage from R16's
first route. Whether a second run of the top's stages at the same thread
count repeats R16's was read only through the first detailed route,
whose violation counts match, since the floorplans differ by the moved
strap and no checksum of the two can agree.
