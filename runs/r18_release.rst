R18 Release run with the routed repair from disk
================================================

R18 is ``make signoff`` at commit ``2aeff1c``, run in a fresh clone of the
repository with an empty build folder at the pinned count of twelve
threads (``RELEASE_CORES``). Since R17, the top's route stage ends after
its first route, and ``make final`` runs the routed repair as two stages
of one pass each on the database read back from disk. The first stage
also gives each partition scan input an sg13g2_buf_8 driver
(``flow/shuksan_ce/scan_in_drivers.tcl``), the fix that R16f made by hand.
The partition's sign-off ran on three jobs beside the top's build, and the
top's on twelve beside the sky130 reference and ``make layout-checks``.

Partition
---------

The partition's build took 55 minutes, against R17's 68 at eight threads.
Every database up to the global route has R17p's checksum. The routed and
final databases differ from R17p's in their bytes, but their DEF and
netlist are identical to R17p's, and their GDS has the same records as
R17p's apart from the dates in its headers. R18p's layout is thus R15p's.
Its sign-off passed every check, with the figures of R15p, in two hours
on three jobs.

.. code-block:: text

   5_1_grt.odb   R17p dea890ee   R18p dea890ee   (md5, first 8 digits)
   6_final.def   R17p 16dc7702   R18p 16dc7702
   6_final.v     R17p 0eb557b5   R18p 0eb557b5
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS ce_antenna: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The clone had no lock to compare with, so the lock check did not apply
in either level's run. ``signoff run --only lock`` on the same clone, with
the lock in place, passes at both levels.

Top
---

The top reached its global route 32 minutes after the partition's views
were written, and its first detailed route ended with no violation after
27 minutes, with the same counts at each iteration as R16's and R17's.
The first repair stage upsized nine scan input drivers, read -0.27 ns of
setup and -0.31 ns of hold, added 268 diodes and changed 275 cells. Its
full route ended with no violation, and so did the reroute after 55
further diodes. The second stage read +0.02 ns of setup and +0.05 ns of
hold, put repeaters on three nets over a limit and changed 52 cells, and
its full route and the reroute after 34 diodes both ended with no
violation. Each full route from disk thus ended clean, as R16's did, where
R17's in the route stage's own session did not.

.. code-block:: text

   [INFO FLW-0863] 9 scan input drivers of the partitions to sg13g2_buf_8
   [INFO FLW-0824] final repair, pass 1
   worst slack max -0.27
   worst slack min -0.31
   [INFO FLW-0825] 275 cells added or resized
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-0824] final repair, pass 1                (second stage)
   worst slack max 0.02
   worst slack min 0.05
   [WARNING FLW-0835] electrical repair stopped: RSZ-0074
   [INFO FLW-0843] 3 repeaters on nets over the slew or capacitance limit
   [INFO FLW-0825] 52 cells added or resized
   [INFO FLW-0846] 34 antenna diodes added
   [INFO DRT-0199]   Number of violations = 0.

The top's sign-off failed on two pins. Setup is +0.078 ns, hold
+0.005 ns, DRC and LVS pass, and so does every other check but the
electrical one and the record. Two SRAM data inputs read 0.697 ns of slew
against their limit of 0.595 ns. Both lie on ``net21607``, a 305 um net
from ``wire21615``, an sg13g2_buf_1 carrying 75 fF, to ``A_DIN[2]`` of
the coefficient tables 0 and 1. The second stage's electrical repair
stopped after 20 restarts on nets whose global route misses a pin, and
its fallback puts repeaters only on pins over the limit in the flow's own
extraction. The stage's full route and its 34 diodes then came after its
last check. The flow's extraction of the final route reads 0.632 ns there,
and sign-off's 0.697 ns. The record check failed because setup moved
from R16f's +0.227 ns by more than 2% of the period.

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 2 pins over; worst
     u_coef_bank/g_table[0].u_table.u_macro/A_DIN[2] 0.6969 ns (at most 0.5952),
     u_coef_bank/g_table[1].u_table.u_macro/A_DIN[2] 0.6965 ns (at most 0.5952)
   fail setup_slack_ns: 0.078446, recorded as 0.22692 (within 0.143)
   figures: ... power_mw=95.352 period_ns=7.142 setup_slack_ns=0.078446 hold_slack_ns=0.005476 ...
   SIGNOFF FAIL shuksan_ce (not signed off): 28 passed; failed: electrical, record; not applicable: lock, frozen, rebuilt, faults

The own checks that read only the routed levels passed on R18 beside the
top's sign-off: the four-state check, the probes, the floorplan and pin
checks, scan shift of both levels (4 and 24 chains), the traces of the
RTL, the IHP netlists and the sky130 netlist (21,888 transfers each,
identical), utilization, the partition's port diodes, and the stricter
antenna reading of both levels (no shape over 220 at either level, none
above 200 in the partition and 26 standing above 200 at the top, worst
cumulative ratio 200.9). Flat timing and the clock check then ran on
sign-off's parasitics and passed. The partitions' scan inputs, which
R16f met by 0.265 ns flat, now have 0.897 ns of setup slack.

.. code-block:: text

   mode     corner clocks        setup     hold into_setup into_hold out_setup out_hold unannotated  result
   func     slow   propagated    0.078    0.169      0.897     0.652     1.854    0.290           0  pass
   func     fast   propagated    2.241    0.005      3.224     0.242     3.362    0.076           0  pass
   flat_timing: pass

``make signoff`` ended with status 2 after 4 hours 18 minutes, since the
top's sign-off failed.

R18a Scripted stage on the release build
----------------------------------------

R18a is one ``make eco`` on a copy of R18's build at eight threads, in a
clone of commit ``2000ba2``, whose flow is that of ``2aeff1c``. It added
``flow/resize_cells.tcl`` to the stage's scripts with ``ECO_RESIZE`` naming
``wire21615`` and sg13g2_buf_8. The stage then read +0.08 ns of setup and
+0.04 ns of hold on its own extraction, sized 12 cells, swapped 11 pins,
put 2 hold buffers in, and its electrical repair stopped again on
RSZ-0074 with no net left over a limit. Its full route of 59,057 nets
ended with no violation, and so did the reroute after 22 diodes. The
stage took 48 minutes beside R18's own checks.

The stage's finish then rebuilt the top from synthesis, since the files
of the fresh clone were newer than the copied results. It was stopped in
the global route, the earlier stages' results and logs were put back from
R18, whose inputs are the same, the clone's files were dated back, and
the finish was run alone (fill, reports and GDS, 4 minutes). The first
sign-off was started with ``--release --record``, which sign-off refuses,
so the sign-off below ran with ``--record`` alone.

.. code-block:: text

   [INFO FLW-0862] wire21615: sg13g2_buf_1 to sg13g2_buf_8
   [INFO FLW-0824] final repair, pass 1
   worst slack max 0.08
   worst slack min 0.04
   [INFO FLW-0825] 18 cells added or resized
   [INFO FLW-0831] 59057 nets routed again
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-0846] 22 antenna diodes added
   [INFO DRT-0199]   Number of violations = 0.

R18a's sign-off, at fourteen jobs with ``--record``, is a SIGNOFF PASS
with 30 checks passed in 35 minutes, and its figures are now those of
``runs/signoff.csv``. ``--release`` was not run on R18a. Every own check
passes on it: the layout checks (stricter antenna reading at the top with
no shape over 220 and 18 standing, worst 201.2) and flat timing and the
clock check on its sign-off's parasitics. Hold at the fast corner has
5 ps to spare at the top.

.. code-block:: text

   PASS  electrical   28 of 28 items passed, 395 s
   figures: ... power_mw=95.347 period_ns=7.142 setup_slack_ns=0.29293 hold_slack_ns=0.004974 ...
   SIGNOFF PASS shuksan_ce: 30 passed; not applicable: frozen, rebuilt, faults, record
   func     slow   propagated    0.293    0.168      0.857     0.658     1.858    0.283           0  pass
   func     fast   propagated    2.251    0.005      3.202     0.248     3.364    0.074           0  pass

.. list-table::
   :header-rows: 1

   * - Figure
     - R16f
     - R18
     - R18a
   * - Setup (ns)
     - +0.227
     - +0.078
     - +0.293
   * - Hold (ns)
     - +0.002
     - +0.005
     - +0.005
   * - Pins over the slew limit
     - 0
     - 2
     - 0
   * - Flat setup into a partition (ns)
     - +0.265
     - +0.897
     - +0.857
   * - Sign-off
     - PASS
     - FAIL
     - PASS

What failed or went unchecked
-----------------------------

``make signoff`` alone does not sign off the top: R18 needed R18a's
scripted stage, and the flow's cause, a last stage that neither checks
its final route nor repairs with margin once its electrical repair has
stopped, is not mended. ``signoff run --release`` was not run on R18a or
R18p, though it passed on R17p, whose layout R18p shares. The lock check
did not apply in R18's runs, since the clone held no lock, and passes
there alone. No local CI ran on this commit.
