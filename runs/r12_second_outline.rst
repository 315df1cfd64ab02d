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
no copy of the locked limits beside it. A run of the lock and the figure
checks with the lock in place passed and recorded the new figures, and the
whole sign-off run again gave SIGNOFF PASS.

.. code-block:: text

   R12p SIGNOFF PASS ce_antenna: 30 passed; not applicable: frozen, rebuilt, levels, faults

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
     - 30 of 30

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

Sign-off of the top ran without DRC, the bench, mutants, coverage and gate
simulation, since the top's route ended four hours into the session. CI
runs the bench, mutants and coverage on every landing. Setup misses by
1.143 ns on the same products, now on 132 endpoints. The path went from
-0.086 ns at global route to -1.02 ns on the flow's extraction of the
detailed route, and the routed repair took it to -0.697 ns there. Hold misses by 0.020 ns at 14 tone inputs of
``u_tone_pipe``, where the port budget's minimum delay is zero. The
electrical misses fell from 93 slew and 27 capacitance pins to 10 and 3,
and the largest load from 767.8 to 613.9 fF, now that each north
partition has its own pin registers. TopMetal1 no longer meets the ends
of the top's straps at the partitions' edge. Three shorts remain where a
bus to ``u_ant2`` jogs across one of ``u_ant3``'s straps, which the router
left after the routed repair's reroutes. Sign-off's own antenna check
fails on 8 nets, because the repair's last passes over the violating nets
route without repairing antennas after them. LVS reads the shorts as one,
and passes its other items once run after the partition's sign-off.

.. code-block:: text

   R12  OPEN  slack  setup/func/slow_1p08V_125C: -1.1431 ns,
              u_interp/selected[117]$_DFF_P_/Q to u_interp/g_lane[1].g_part[0].sum_rows[75]$_DFF_P_/D;
              132 of 12386 endpoints miss, by 25.68 ns in all
              hold/func/fast_1p32V_m40C: -0.019891 ns, tone2_data[19] to u_tone_pipe.pin_data[67]$_DFF_P_/D
        OPEN  electrical  slew/func/slow_1p08V_125C: 10 pins over; worst rd_data[53]$_DFF_P_/D 2.985 ns
              capacitance/func/slow_1p08V_125C: 3 pins over; worst place20463/X 613.9 fF
        FAIL  antenna  8 nets break an antenna rule: u_interp/net23264 on Metal3 (ratio 440.20)
        OPEN  routing  rules/Short/TopMetal1: 3 ... near_sym_gold_x2[75] at 1876.800 654.000 um
        OPEN  lvs  10 of 11 items passed; 1 short: VSS with near_cfg_port_enable[11] with near_sym_gold_x2[75]

.. list-table::
   :header-rows: 1

   * - Figure
     - R11
     - R12
   * - Die
     - 2,714.40 x 2,037.42 um, 1.33:1
     - 2,908.80 x 1,886.22 um, 1.54:1
   * - Horizontal channel
     - 60 um
     - 29.82 um
   * - Setup, slow corner
     - -1.158 ns, 87 endpoints
     - -1.143 ns, 132 endpoints
   * - Hold, fast corner
     - -0.035 ns, 46 endpoints
     - -0.020 ns, 14 endpoints
   * - Slew and capacitance pins over
     - 93 and 27, worst 767.8 fF
     - 10 and 3, worst 613.9 fF
   * - TopMetal1 faults in sign-off's routing check
     - 4, at the ends of the top's straps
     - 3, over a partition's strap
   * - Sign-off's antenna check
     - passed
     - 8 nets over
   * - Scan chains, longest at the top
     - 783 flops
     - 821 flops
   * - Utilization, die less the partitions
     - 57.2%
     - 60.1%, cells and macros

The layouts are in ``runs/r12_shuksan_ce_routed.png`` and
``runs/r12_ce_antenna_routed.png``.

The stricter antenna reading of the top finds 244 shapes, worst
cumulative ratio 1,114.7, where R11's found 853 and 1,423.4. The worst
lies at a gate inside ``u_ant2``, 13 um from its south edge, and 144 of the
shapes lie inside the partitions. Flat timing, which now takes the top's
own reference registers for the port budgets, reads the same setup and
hold as sign-off, where R11's read hold of -0.144 ns against sign-off's
-0.035 ns. Every path through a partition boundary meets.

.. code-block:: text

   R12  antenna: Ant.b_TopMetal2 65 shapes, worst cumulative ratio 1114.7
        antenna: fail, 244 violating shapes
        func     slow   propagated   -1.143    0.087      0.368     0.590     1.984    0.362           0  FAIL
        func     fast   propagated    2.187   -0.020      3.174     0.256     3.804    0.049           0  FAIL

Wall time by stage
------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - R12p
     - R12
   * - Synthesis
     - 27 s
     - 79 s
   * - Floorplan
     - 6 s
     - 18 s
   * - Placement
     - 114 s
     - 492 s
   * - Clock tree
     - 34 s
     - 927 s
   * - Global route
     - 156 s
     - 548 s
   * - Detailed route and ECO
     - 2,949 s
     - 11,655 s
   * - Fill, GDS and report
     - 74 s
     - 216 s
   * - Whole run
     - 58 min
     - 3 h 56 min

Repeatability
-------------

The partition's global placement, resizing and detailed placement gave
the same databases, by their checksums, in R12p at eight threads and in
two runs at seven threads, the trials' and CI's. The stages after
placement were not run twice, so R11p's divergence in the ECO rounds is
neither confirmed nor ruled out here.

.. code-block:: text

   R12p (8 threads)   3_3_place_gp 0d6bcb8a864300dd08df  3_5_place_dp 9e60c89ff7cdb747f9ef
   trial (7 threads)  3_3_place_gp 0d6bcb8a864300dd08df  3_5_place_dp 9e60c89ff7cdb747f9ef
   CI (7 threads)     3_3_place_gp 0d6bcb8a864300dd08df  3_5_place_dp 9e60c89ff7cdb747f9ef

Not run or unchecked
--------------------

Sign-off's DRC of the top, and its power and gate-simulation checks, were
not run on R12. The release was not made by one ``make signoff``: the
stages ran one by one from a clean checkout, and the partition's sign-off
ran beside the top's flow. The partition's first sign-off had no copy of
the locked limits beside the checkout. The trace comparison on R12's netlists did not
finish within the session.
