R26 Release run at one commit
=============================

R26 is ``make signoff`` from a clean clone of commit ``6b2adf9`` at twelve
threads. R25 signed off both levels, but its clone was moved to another
commit between the partition's sign-off and the top's, so no single
checkout had run all of it. R26 runs the whole target at one commit,
``make seam-drc`` among its layout checks. The clone lay in a folder with
no lock beside it, so sign-off counted its lock check as not applicable at
both levels. ``signoff run --only lock`` passed at both levels in the
checkout at the same commit.

Build
-----

The partition took 32 minutes and its routed DEF is R24p's and R25p's
file (md5 ``afb088bd``). The top took 85 minutes. Its second routed
repair stage left the database as it read it, and the notch patches took
the same two rounds on ``scan_in[10]`` as in R25, with a third that found
nothing.

.. code-block:: text

   [INFO FLW-0868] the routed database is left as it was
   [INFO FLW-0872] patch on scan_in[10], Metal3, at 1.200 369.500 to 1.340 369.720
   [INFO FLW-0872] patch on scan_in[10], Metal3, at 1.295 369.720 to 1.540 369.915
   [INFO FLW-0873] 0 patches

Sign-off
--------

The partition's sign-off ran on three jobs beside the top's build for
103 minutes, the mutant check last, and the top's sign-off began when it
ended, 18 minutes after the top's build. The top's took 33 minutes on
twelve jobs. The seam decks, flat timing and the clock check came after
it, and the whole run took 3 hours 8 minutes (11,272 s). The target
exited with status 0.

.. code-block:: text

   PASS  rtl          6 of 6 items passed, 4768 s
   PASS  mutants      2 of 2 items passed, 6148 s
   SIGNOFF PASS ce_antenna: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   PASS  drc          3 of 3 items passed, 1444 s
   PASS  lvs          11 of 11 items passed, 1082 s
   PASS  record       17 of 17 items passed, 0 s
   figures: ... power_mw=95.44 period_ns=7.142 setup_slack_ns=0.1983 hold_slack_ns=0.01474 ...
   SIGNOFF PASS shuksan_ce: 30 passed; not applicable: lock, frozen, rebuilt, faults
   antenna: pass, 0 shapes over 220, 18 standing
   seam: pass, 7 decks, no marker
   flat_timing: pass

Every own check passed: the four-state check, the probes, the floorplan
and pin checks, scan shift through all chains of both levels, the traces
of the RTL and both netlists (21,888 transfers), utilization, port
diodes, the table-reset fan-in, the stricter antenna reading of both
levels, the seam decks, flat timing and the clock check. ``make
pictures``, ``make port-record RUN=R26 PARTITION_RUN=R26p`` and ``make
handoff`` ran on R26's build afterwards. The pictures are the same files
as R25's, and the port records differ from R25's only in the run's name.

.. image:: r26_shuksan_ce_routed.png
   :alt: R26's routed top, four partitions in a 2x2 grid over the south strip

Tool rows tried again
---------------------

Sign-off 1.6d still notes the partition's inputs as not checked for
antennas at the top, for want of ANTENNAGATEAREA in the partition's LEF,
and its DRC of the top still treats ``ce_antenna`` as a black box that
passed in the partition's own report. The rtl check passed in the
partition's full sign-off beside the top's build, as in R22p, R24p and
R25p. The three rows stay in ``signoff/pending``.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - R25
     - R26
   * - Checkouts in the run
     - ``f218119``, then ``dc008fc``
     - ``6b2adf9``
   * - Top setup and hold (ns)
     - +0.198, +0.015
     - +0.198, +0.015
   * - Partition setup and hold (ns)
     - +0.435, +0.059
     - +0.435, +0.059
   * - Power and worst IR drop of the top
     - 95.44 mW, 0.26%
     - 95.44 mW, 0.26%
   * - Seam decks
     - after the run, passed
     - in the run, passed
   * - Sign-off, partition and top
     - SIGNOFF PASS, 30 and 31 passed
     - SIGNOFF PASS, 29 and 30 passed, lock not applicable
   * - Run time
     - 2 hours 27 minutes
     - 3 hours 8 minutes

What failed or went unchecked
-----------------------------

Sign-off's lock check did not run inside R26, since the clone had no lock
beside it. It ran alone on the same files in the checkout. Sign-off left
out the kit's extra DRC rules and the density rules on both levels. The
router's report still names ``scan_out[17]``, which neither its checker
on the routed database nor sign-off marks. The Metal1 to Metal5 rules
other than the fillers' are not run flat across the partitions' edges.
