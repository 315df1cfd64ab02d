R12 Second outline, pin registers kept apart and the top's routed repair
=========================================================================

R12 builds both levels from a clean checkout on the second outline: the
partition 2.3 times as wide as it is high, channels of 29.76 and 29.82 um,
and TopMetal1 straps on the partitions' columns. It also brings the
partition's input diodes and the top's diodes at the gates that the
partitions drive, the kept pin registers of each partition, and the top's
routed repair of slew, capacitance, setup and hold. Every stage of both
levels ran at eight threads. The trials R12a to R12k placed the top on a
placed partition's views at two to six threads while the partition routed.

Partition
---------

R12p built the partition from its RTL in 58 minutes, 49 of them in
detailed routing and its three ECO rounds. The floorplan puts the first
TopMetal1 strap's centre 13.44 um inside the core's west edge and the last
13.44 um inside its east edge, as the plan derives, so a mirrored
partition's straps fall on the same columns. The global-route stage put a
diode at each of the 122 inputs.

.. code-block:: text

   R12p [INFO FLW-0801] cells 168425 um2, macros 288800 um2, core 1409.28 x 612.36 um, die 1429.44 x 635.04 um
        [INFO FLW-0834] placed 122 antenna diodes at input ports
        ECO rounds 1 to 3, then the final repair: worst slack max 0.48, 0.48, 0.43, 0.48
        [INFO FLW-0825] 2 cells added or resized
        SIGNOFF FAIL ce_antenna (not signed off): 28 passed; failed: record; not applicable: lock, frozen, rebuilt, levels, faults
        figures: die_area_um2=9.0775e+05 setup_slack_ns=0.34496 hold_slack_ns=0.079491 power_mw=14.767

Every check passes on the new outline, the die-area goal of 910,000 um2
among them. The record check fails because the runs' figures file still
held R11p's, which the new outline moves: setup slack from 0.161 to
0.345 ns, wire length from 763,410 to 697,490 um and power from 15.16 to
14.77 mW. The run had no lock to compare, because the clean checkout had
no copy of the locked limits beside it. A second run of the lock and the
figure checks with the lock in place passed and recorded the new figures.

The stricter antenna reading improves from two gates at 202.8 to one net
at 200.1, whose two gates sit in channel A at (184.9, 387) and
(191.6, 387) um with a Metal3 ratio of 190. The ECO's antenna repair,
which now counts from nine tenths of the limit, did not see it, since
OpenROAD's model of that net reads below the deck's.

.. list-table::
   :header-rows: 1

   * - Figure
     - R11p
     - R12p
   * - Die
     - 906,293 um2, 2:1
     - 907,752 um2, 1,429.44 x 635.04 um
   * - Setup slack, slow corner
     - +0.161 ns
     - +0.345 ns
   * - Hold slack, fast corner
     - +0.056 ns
     - +0.079 ns
   * - Power, sustained workload
     - 15.16 mW
     - 14.77 mW
   * - Stricter antenna reading
     - 2 gates at 202.8
     - 1 net at 200.1
   * - Checks passed
     - 29 of 29
     - 28 of 29, record open

Placement trials of the top
---------------------------

The trials placed the top on the placed partition's views, each from the
same synthesis, to judge the interpolator's region before the top's run.
The first held the interpolator, its coefficient registers, the crossbar's
FIFO and the output stage to a region beside the coefficient tables, sized
at 70%, and the estimator to a region west of it. Global placement's
timing-driven repair then stopped on a FIFO write-data net inside the
interpolator's region. Kept virtual, or at a smaller placement step, the
repair stopped the same way. With the repair off, started later, or with
the routability mode off, the placement diverged instead: its overflow
stayed between 0.37 and 0.58 for thousands of iterations while the wire
length grew to five times its value at the start. The estimator's region
alone stopped the repair on a net from the taps' registers into it.

.. code-block:: text

   R12a  [CRITICAL RSZ-2008] buffering pin _07705_/Y: wire step options empty
   R12c  4980 |   0.3960 |  1.071934e+07 |   +2.49% |  2.18e-07 |      (timing-driven mode off)
   R12f  [ERROR GPL-0307] RePlAce divergence detected
   R12h  [CRITICAL RSZ-2008] buffering pin cir_data\[95\]$_DFF_P_/Q: wire step options empty

With the interpolator's region alone, placement converged but ended 3.37 ns
short, since the region spread the group over 1,750 um of the strip as well.
The estimator's region under the central channel and no other, as in R11,
placed at -1.52 ns. The top was built that way, and the interpolator's
region was dropped.

.. list-table::
   :header-rows: 1

   * - Trial
     - Regions
     - Result after placement
   * - R12a, R12b
     - interpolator at 70% and estimator west of it, timing-driven
       repair kept or virtual
     - repair stopped (RSZ-2008)
   * - R12c, R12d, R12g
     - the same, with timing-driven repair off, starting at 30% overflow,
       or without routability and starting at 30%
     - diverged, overflow 0.37 to 0.44
   * - R12e, R12f
     - interpolator at 55%, with and without routability
     - diverged, overflow 0.45 to 0.58, and GPL-0307
   * - R12h
     - estimator west of the interpolator's place, no interpolator region
     - repair stopped (RSZ-2008)
   * - R12i
     - both regions at a smaller step (``MAX_PLACE_STEP_COEF`` 1.0)
     - repair stopped (RSZ-2008)
   * - R12j
     - interpolator at 70% only
     - -3.370 ns, TNS -48.65 ns
   * - R12k
     - estimator under the central channel only
     - -1.522 ns, TNS -12.26 ns

Top
---

R12 built the top from its synthesis on R12p's views. Synthesis kept each
partition's pin registers apart, and the top's own cells came to
646,999 um2, which needs a strip of 562.25 um at 45%. The first floorplan
took the core down to whole rows and left the strip 559.86 um high, under
the plan's 563 um, so the core is now rounded up and the strip takes the
rest, 563.64 um. The TopMetal2 straps stand 25.2 um apart, so one strap of
each supply crosses the 29.82 um channel and meets the TopMetal1 pieces
there.

Placement ended at -1.306 ns on the interpolator's tap-pair products, and
the tree's repair left -1.459 ns. The worst path starts at a coefficient
register, ``u_interp/selected[30]``, whose wire to the products of the
other part runs 0.96 ns, and ends at a ``sum_rows`` register that stands
0.65 ns of wire away from its adder. The register feeds both parts of its
lane, whose adders lie apart in the strip. The global-route stage's
repairs, on global-route parasitics, took the path to -0.086 ns on three
endpoints and met hold, and global routing ended without overflow. Its
pre-route step put 348 diodes beside the top's gates that the partitions
drive.

.. code-block:: text

   R12  3_5 place   check_place: shuksan_ce func wns -1.306 tns -14.180
        4_1 cts     final ... -1.459 ... u_interp/g_lane\[0\].g_part\[0\].sum_rows\[24\]$_DFF_P_/D
                    [INFO RSZ-0032] Inserted 859 hold buffers.
        5_1 grt     [INFO FLW-0834] placed 348 antenna diodes at gates that 4 partitions drive
                    final ... -0.086 ... u_interp/rounded\[40\]$_DFF_P_/D
                    Total  1731081  565031  32.64%  0 / 0 / 0

Detailed routing took 40 minutes to reach no violation in its fourth
iteration, against 31 minutes for all of R11's. Its first three iterations
took 10 to 13 minutes each on 23,369 to 7,867 violations, most of them
spacing faults and shorts on Metal2, so the strip's rows, now 30 um lower,
crowd Metal2 more than R11's. Antenna repair then added 327, 21 and 2
diodes, each round followed by a route. The routed repair read -1.02 ns
of setup and -0.03 ns of hold on the flow's extraction, resized or added
177 cells and routed 482 nets again, which ended at -0.697 ns with hold
met.

.. code-block:: text

   R12  5_2 route   [INFO DRT-0199]   Number of violations = 0.      (iteration 4)
                    [INFO GRT-0015] Inserted 327 diodes.
                    [INFO FLW-0824] final repair
                    final ... -0.697 ... u_interp/g_lane\[0\].g_part\[0\].sum_rows\[24\]$_DFF_P_/D
                    [INFO FLW-0825] 177 cells added or resized
                    [INFO FLW-0831] 482 nets routed again
