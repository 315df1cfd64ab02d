Runs
====

One row for each run that decided something. Timing is at the slow corner
with 5% derates and 0.2 ns of setup uncertainty. Before the clock tree the
clocks are ideal and hold is not judged. Overflow and DRC counts belong to
routing, which has not been run.

.. list-table::
   :header-rows: 1
   :widths: 8 14 18 12 10 10 10 18

   * - Run
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold
     - Overflow, DRC
     - Area
   * - R01
     - both
     - synthesis, TAPS 6 then 4
     -
     -
     -
     -
     - 13,707 and 50,395 cells
   * - R02
     - ``ce_antenna``
     - detailed placement
     - -0.10
     - -0.38
     - not judged
     - not run
     - 1,330.56 x 680.40 um, 58%
   * - R03a
     - ``shuksan_ce``
     - detailed placement, TAPS 6
     - -4.06
     - -54.14
     - not judged
     - not run
     - 2,711.52 x 2,101.68 um
   * - R03b
     - ``shuksan_ce``
     - detailed placement, TAPS 4, estimator pipelined
     - -1.45
     - -11.62
     - not judged
     - not run
     - 2,711.52 x 2,101.68 um
   * - R03c
     - ``shuksan_ce``
     - detailed placement, small modules flattened, tap repeater
     - -1.26
     - -3.37
     - not judged
     - not run
     - 2,711.52 x 1,924.02 um
   * - R03d
     - ``shuksan_ce``
     - detailed placement, lane magnitudes registered
     - -3.06
     - -21.53
     - not judged
     - not run
     - 2,711.52 x 1,927.80 um
