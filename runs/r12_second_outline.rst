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
