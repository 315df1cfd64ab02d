R16f Scan input driver for flat timing
======================================

R16c signed off, but flat timing missed setup by 0.002 ns in functional
mode on the path from ``scan_in[11]`` to the scan input of
``u_ant2/u_banks/u_ram_i0/read_data[9]``. The port's buffer drives the
top's ``place18936``, an sg13g2_buf_2, which carries 0.414 pF of wire to
``u_ant2``'s pin and took 1.07 ns with an output slew of 1.32 ns. Inside
the partition the pin feeds the hold delay cell ``hold5523``, whose delay
at that input slew is 2.12 ns. Sign-off times the partition by its
Liberty view, which gives the pin a setup time characterized at other
slews, and reads the path met, so neither the routed repair nor sign-off
saw the miss.

The fix is a stronger driver at the cause. ``flow/resize_cells.tcl``
(commit ``e2b333b``) gives the cells named in ``ECO_RESIZE`` a new master
and places them again with every other cell held, and the routed repair's
stage now takes several scripts in ``ECO_PRE_TCL``. R16f is one pass of
``make eco`` on a copy of R16c's routed database, at seven threads, with
``place18936`` made an sg13g2_buf_8. The driver moved 6.2 um. The pass
met setup at +0.21 ns and hold at +0.05 ns on its own extraction before
its repair, sized 13 cells, swapped 18 pins and put one repeater on a net
over the slew limit, and then routed every net again. Every route ended
with no violation, and the stage took 59 minutes with the finish.

.. code-block:: text

   [INFO FLW-0862] place18936: sg13g2_buf_2 to sg13g2_buf_8
   [INFO FLW-0824] final repair, pass 1
   worst slack max 0.21
   worst slack min 0.05
       final |  0 |  13 |  0 |  0 |  18 |  +0.0% |  0.403 | ...
   [INFO FLW-0825] 16 cells added or resized
   [INFO FLW-0831] 59082 nets routed again
   [INFO DRT-0199]   Number of violations = 0.

Sign-off and own checks
-----------------------

R16f's sign-off ran at seven jobs with ``--record`` in 59 minutes, beside
the release run, and every check passed. Flat timing now passes in every
mode and corner. Its worst path into a partition is another scan input,
``scan_in[5]`` through ``place18940``, an sg13g2_buf_2 on 0.533 pF of
1.13 ns, at +0.265 ns. The drivers of the scan inputs to the partitions
are thus all weak for their wire, and hold the budget only by the
functional mode's long input delay. Hold at the fast corner is +0.002 ns
in both sign-off and flat timing, at a tone input.

The other own checks pass on R16f as on R16c: scan shift on all 24
chains, the floorplan and pin checks, the clock and utilization reports,
the stricter antenna reading (no shape over 220, 8 standing above 200,
worst cumulative ratio 200.5), and the traces of the RTL, the IHP netlists
of both levels and the sky130 netlist, identical over 21,888 transfers.
``make handoff`` wrote every view of both levels from R16f's build in 137
seconds, and the port records were written again from it.

``signoff run --release`` on R16f, at four jobs beside the release run,
is a SIGNOFF PASS with 31 checks passed in 115 minutes, its record check
finding every figure equal to those that the first run recorded. It left
the kit's extra DRC rules out, as it does at a release of over 10,000
cells.

Sign-off's DRC alone with the kit's extra rules, run as ``signoff run
--only drc`` on an uncommitted copy of the top's configuration that sets
``decks.extra_rules = true``, passed on R16f in 147 minutes at five jobs.
Four of the six extra decks ended within an hour, one after 89 minutes
and the last after 138 minutes, where R16's run had been stopped with two
of them still running after 100 minutes. None of the six marked
anything.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 8834 s
   extra0.lyrdb 0 items ... extra5.lyrdb 0 items

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1559 s
   PASS  lvs          11 of 11 items passed, 1487 s
   PASS  electrical   28 of 28 items passed, 2274 s
   PASS  slack        57 of 57 items passed, 2278 s
   PASS  antenna      1 of 1 items passed, 812 s
         note: not checked, for want of ANTENNAGATEAREA in the LEF: the inputs of ce_antenna
   figures: ... power_mw=95.354 period_ns=7.142 setup_slack_ns=0.22692 hold_slack_ns=0.002348
   SIGNOFF PASS shuksan_ce: 30 passed; not applicable: frozen, rebuilt, faults, record
   --release: SIGNOFF PASS shuksan_ce: 31 passed; not applicable: frozen, rebuilt, faults

   mode     corner clocks        setup     hold into_setup into_hold out_setup out_hold unannotated  result
   func     slow   propagated    0.227    0.158      0.265     0.652     1.922    0.298           0  pass
   func     fast   propagated    2.259    0.002      3.131     0.243     3.411    0.079           0  pass
   shift    slow   propagated    1.920    0.158      1.920     0.652    16.923    0.298           0  pass
   flat_timing: pass
   antenna: pass, 0 shapes over 220, 8 standing
   TRACES PASS
   SCAN PASS

.. image:: r16f_shuksan_ce_routed.png
   :alt: routed top R16f, four partitions over the south strip with TopMetal1 buses across the south pair

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - R16c
     - R16f
   * - Setup, sign-off
     - +0.211 ns
     - +0.227 ns
   * - Hold, sign-off
     - +0.005 ns
     - +0.002 ns
   * - Flat timing, worst setup into a partition
     - -0.002 ns
     - +0.265 ns
   * - Flat timing, worst hold
     - +0.005 ns
     - +0.002 ns
   * - Power, sustained workload
     - 95.358 mW
     - 95.354 mW
   * - Sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - Own checks
     - flat timing fails
     - all pass

What failed or went unchecked
-----------------------------

Hold at the fast corner has 2 ps to spare, so a repair pass or a route
that moves it is likely to open a hold miss. The other scan inputs' drivers
were left as they were, since they meet. The kit's extra DRC rules ran in
sign-off's DRC alone, not in a full sign-off. R16f, like R16c, is a layout made stage by stage on R16's
database, and not the product of one ``make signoff``.
