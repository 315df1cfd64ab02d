R16c to R16e Setup margin, channel strap and routed patches
===========================================================

R16b left one setup miss, -0.111 ns at the enable of the window's clock
gate (``u_interp/in_count[6]`` to ``u_interp/u_window_gate.u_cell/GATE``).
The path held +0.377 ns in R16's sign-off, so R16b's repair, which counts
setup from 0.2 ns, did not touch it. Its full route then drew the net of
``u_interp/_33807_``, an sg13g2_nand4_1 that drives three loads up to
300 um apart, with 0.09 pF of wire where R16 had 0.05 pF. The gate's delay
went from 1.02 ns to 1.48 ns at an output slew of 1.7 ns. The route moves
near-critical paths by up to half a nanosecond, so the routed repair now
counts setup from 0.4 ns (commit ``36240c1``).

.. code-block:: text

   R16   3 0.061 1.124 1.017 5.851 v u_interp/_33807_/Y (sg13g2_nand4_1)   slack 0.377
   R16b  3 0.095 1.715 1.475 6.301 v u_interp/_33807_/Y (sg13g2_nand4_1)   slack -0.111

R16's DRC, which had not ended when its record was written, left one
marker in the kit's main deck, TM2.bR between two TopMetal2 lines at
1,235.94 um and 1,240.50 um. The lower is a 6.0 um VSS strap. The upper is
a 3.0 um VDD strap from 32.5 um to 2,898.72 um in the channel between the
south and north partitions, which the grid generator's channel repair
draws to join the channel's TopMetal1 pieces, and which the plan did not
know of. The kit asks 5 um beside a TopMetal2 line over 5 um wide.
``flow/shuksan_ce/channel_strap.tcl`` moves the narrow strap 0.48 um
north with its 38 vias and its pin, and lengthens the 37 TopMetal1 pieces
that end in it. It runs after the grid at the floorplan, and through
``ECO_PRE_TCL`` at the start of the routed repair's stage, whose full
route then routes around it.

.. code-block:: text

   back.lyrdb  'TM2.bR'  edge-pair: (2898.72,1240.5;32.5,1240.5)/(30.449,1235.94;2900.771,1235.94)
   [INFO FLW-0849] moving the VDD strap on TopMetal2 at 1240.50 um by 0.48 um
   [INFO FLW-0851] 38 vias and 37 TopMetal1 straps moved with it

Two of the kit's six extra DRC decks had run for over 100 minutes on one
thread each in R16 without an end, and the other four found nothing. The
top's sign-off now leaves the extra rules out (``decks.extra_rules``), as
sign-off leaves them out of a release of over 10,000 cells, and says so
in a note on every run.

Three passes on R16b
--------------------

All three ran ``make eco`` on copies of R16b's routed database, at seven
threads, side by side.

R16c is two passes with the setup margin of 0.4 ns. Its first pass sized
55 cells, swapped 50 pins and put 5 repeaters on failing paths, and met
+0.329 ns before its route. The route then opened a miss of -0.17 ns, a
swing of half a nanosecond again. The second pass sized 22 cells and put
2 repeaters, met +0.246 ns before its route, and sign-off reads +0.211 ns
after it. Every route ended with no violation. The stage took 2 hours
17 minutes with the finish.

R16d is the same two passes with the old margin of 0.2 ns, given on the
command line. It met +0.040 ns of setup and +0.006 ns of hold, but left
two slew pins at the coefficient tables, ``A_DIN[2]`` of both at 0.699 ns
against the SRAM's limit of 0.5952 ns. Their net is driven by
``wire21646``, an sg13g2_buf_1 that the first pass's electrical repair had
inserted. The second pass's check read no slew miss and ended the stage,
while the same database read back from disk in a session of its own names
both pins. Why the check in the repair's own session missed them is not
known.

R16e is one more pass with the 0.4 ns margin on R16d, read back from disk.
Its check found the slew miss, the electrical repair mended it, and
sign-off's timing reads +0.193 ns of setup and +0.007 ns of hold with no
electrical miss.

.. code-block:: text

   R16c  [INFO FLW-0824] final repair, pass 1
         worst slack max -0.11
             final |  0 |  55 |  0 |  0 |  50 |  +0.0% |  0.329 | ...
         [INFO FLW-0838] 5 repeaters on failing paths
         [INFO FLW-0824] final repair, pass 2
         worst slack max -0.17
             final |  0 |  22 |  0 |  0 |  30 |  +0.0% |  0.246 | ...
         [INFO DRT-0199]   Number of violations = 0.
   R16d  [INFO FLW-0824] final repair, pass 2
         worst slack max 0.04
         [INFO FLW-0847] the route meets setup, hold, slew and capacitance
         fail slew/func/slow_1p08V_125C: 2 pins over; worst u_coef_bank/g_table[0].u_table.u_macro/A_DIN[2] 0.699 ns (at most 0.5952)

Markers that the router does not see
------------------------------------

R16d's DRC (main decks) no longer marks TM2.bR, and LVS passes. It marks
three Metal2 notches (M2.b) and two Metal4 steps (M4.a, each marked twice)
that the detailed router had passed. At each Metal4 step a wire ends
inside a wrong-way jog 0.1 um short of the jog's far edge. At each Metal2
notch a via pad is 5 to 15 nm wider than the wire beside it. ``make
drc-patch`` reads a sign-off DRC report, and gives each marker whose edges
lie on one net a rectangle of that net that fills the notch or the
crossing of the jog, where no other net comes within the layer's spacing,
and then runs the finish again. On R16d it made 5 patches for the 7
markers in 4 minutes, and sign-off's DRC then passes.

.. code-block:: text

   fail rule/M2.b: 3 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 μm.' at (325.82, 463.49) ...
   fail rule/M4.a: 4 of '5.17. M4.a: Min. Metal4 width: 0.2 μm.' at (871.15, 1223.95) ...
   [INFO FLW-0860] M4.a patch on near_sym_gold_x1\[42\] at 871.100 1223.900 to 871.300 1224.100
   [INFO FLW-0861] 5 patches for 7 markers
   PASS  drc          3 of 3 items passed, 1676 s

R16c's DRC found none of these, and needed no patch.

R16c's sign-off
---------------

R16c's sign-off ran at eight jobs with ``--record`` in 52 minutes, with
R15p's sign-off in the build, and every check passed. It is the first top
to do so. The project's own checks on R16c pass except flat timing: scan
shift on all 24 chains, the floorplan and pin checks, clocks,
utilization, the stricter antenna reading (no shape over 220, 8 standing
above 200, worst cumulative ratio 200.5), and the traces of the RTL, both
IHP netlists and the sky130 netlist. Flat timing misses setup by 0.002 ns
on one path, from ``scan_in[11]`` through an sg13g2_buf_2 of 1.07 ns and
the partition's hold delay cell ``hold5523`` of 2.12 ns to the scan input
of ``u_ant2/u_banks/u_ram_i0/read_data[9]``, in functional mode, where the
port has a budget of 2.143 ns. Sign-off times the partition by its
Liberty view and reads the path met. ``make handoff`` then wrote every
view of both levels from R16c's build in 148 seconds.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2072 s
         note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
   PASS  lvs          11 of 11 items passed, 2174 s
   PASS  electrical   28 of 28 items passed, 1832 s
   PASS  slack        57 of 57 items passed, 1832 s
   PASS  ir           2 of 2 items passed, 3105 s
   PASS  mutants      2 of 2 items passed, 2771 s
   figures: ... power_mw=95.358 period_ns=7.142 setup_slack_ns=0.21052 hold_slack_ns=0.004937
   SIGNOFF PASS shuksan_ce: 30 passed; not applicable: frozen, rebuilt, faults, record

   mode     corner clocks        setup     hold into_setup into_hold out_setup out_hold unannotated  result
   func     slow   propagated   -0.002    0.161     -0.002     0.649     1.850    0.299           0  FAIL
   func     fast   propagated    2.255    0.005      2.988     0.236     3.353    0.082           0  pass
   antenna: pass, 0 shapes over 220, 8 standing
   TRACES PASS
   SCAN PASS

.. image:: r16c_shuksan_ce_routed.png
   :alt: routed top R16c, four partitions over the south strip with TopMetal1 buses across the south pair

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - R16b
     - R16c
     - R16d
     - R16e
   * - Setup, sign-off
     - -0.111 ns, 1 endpoint
     - +0.211 ns
     - +0.040 ns
     - +0.193 ns
   * - Hold, sign-off
     - +0.012 ns
     - +0.005 ns
     - +0.006 ns
     - +0.007 ns
   * - Slew and capacitance pins over
     - 0 and 0
     - 0 and 0
     - 2 and 0
     - 0 and 0
   * - DRC, main decks
     - not run
     - clean
     - 7 markers, none after ``make drc-patch``
     - clean
   * - Sign-off
     - timing alone
     - SIGNOFF PASS
     - DRC and LVS alone
     - timing and DRC alone

What failed or went unchecked
-----------------------------

Flat timing fails on R16c by 0.002 ns, as above. The kit's extra DRC rules
were not run on any top since R16, whose run of them did not end. R16d's
second pass ended the stage on an in-session check that missed two slew
pins, and why that check differs from a fresh reading of the same
database is not known. R16c's route swung setup by half a nanosecond in
its first pass, so the 0.4 ns margin is not a bound. R16d's patched
database had only its DRC run again, and R16e has no LVS, full sign-off or
own checks. None of these runs is a release run from a clean checkout,
and the route stage of a clean build still runs its two repair passes in
one session.
