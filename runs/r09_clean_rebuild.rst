R09 Clean rebuild to GDS at both levels
=======================================

R09 built both levels from a clean checkout with ``make``, as a release
would, eight threads to a stage. The partition came out different from
R08, since R08 was routed from the global route of R05d under an older
flow, which ``make`` does not rebuild. R09 is therefore the reference
for the hand-off, and R08 stays as the record of an earlier pass.

Partition
---------

The partition went from the RTL to GDS in 31 minutes, three ECO rounds
included. Sign-off passes 28 of its 29 checks and misses setup on three
endpoints in the transform's multiplier, the path that R05d missed too.

.. code-block:: text

   FAIL  slack  fail setup/func/slow_1p08V_125C: -0.062367 ns (at least 0),
         u_fft/inverse_q$_DFF_PN0_/Q to u_fft/u_multiplier/operand_sum_q[17]$_DFF_P_/D;
         3 of 2597 endpoints miss, by 0.1132 ns in all
   figures: power_mw=15.143 setup_slack_ns=-0.062367 hold_slack_ns=0.037926 cell_area_um2=2.285e+05

.. list-table::
   :header-rows: 1

   * - Figure
     - R08
     - R09
   * - Setup slack, slow corner
     - +0.032 ns
     - -0.062 ns, 3 endpoints
   * - Hold slack, fast corner
     - +0.072 ns
     - +0.038 ns
   * - Power, sustained workload
     - 14.99 mW
     - 15.14 mW
   * - Cell area
     - 229,910 um2
     - 228,500 um2
   * - Checks passed
     - 29 of 29
     - 28 of 29

The stricter antenna reading (``tests/antenna/strict.sh``) finds two gates
at a cumulative ratio of 202.8 against 200, which the kit's deck and
sign-off pass.

Top
---

The top's first detailed route in R09 ended with 18 violations after 64
iterations, all shorts where a TopMetal1 wire crossed a partition's
supply strap or the Metal5 obstruction at a partition's edge. Antenna
repair then placed 617 diodes in two rounds, each followed by a full
detailed route, and left 36 such shorts on five nets.

.. code-block:: text

   [INFO GRT-0012] Found 393 antenna violations.
   [INFO GRT-0015] Inserted 616 diodes.
   8 Short  net:near_cfg_window_post\[14\] net:VSS  TopMetal1
   2 Short  obstruction: net:ant_cir_index\[22\]    Metal5

The routed ECO stage now routes the nets that the router's report names
again from fresh guides (``flow/eco.tcl``). Run on R09's routed database,
its first pass took the five nets to three violations and its second left
four, on two nets over ``u_ant0``. The netlist did not change, so the
gate-level, scan and trace runs on the first GDS stand.

The first sign-off run then found the top's metal fill over the
partitions. The fill reads each partition through the routing abstract,
whose Metal5 is open, and drew 45,343 Metal5 shapes inside ``u_ant0``
alone onto the partition's wiring; LVS read 107,746 faults at the
partitions' edges. The top now has no metal fill, and the second run reads
the same timing without it.

.. code-block:: text

   FAIL  lvs   fail macro/ce_antenna: 107746 faults at the macro's edge:
               a wire touches its inner Metal5 at (998.38, 886.20) ...   (with fill)
   OPEN  slack fail setup/func/slow_1p08V_125C: -2.9768 ns, u_interp/in_count[4]
               to u_interp/selected[123]; 338 of 11866 endpoints miss
         fail hold/func/fast_1p32V_m40C: -0.14392 ns, 26 of 11854 endpoints miss
   FAIL  electrical  98 pins over the slew limit, worst 4.301 ns; 39 over capacitance
   FAIL  routing     2 shorts on TopMetal1 at (978.76, 1098.00) and (972.92, 1050.00) um
   PASS  power, ir   0.37% on VDD, 0.30% on VSS; 94.1 mW in all

The top met -0.023 ns after placement and -0.025 ns after its tree on
estimated parasitics, so the 2.98 ns are the routed long nets that the
skipped global-route repairs and the absent routed ECO round would have
buffered: 98 slew misses, the worst 4.3 ns at an interpolator clock
gate's enable, and 916 fF on the Gold sequence registers that feed the
north partitions.

.. list-table::
   :header-rows: 1

   * - Figure
     - After the tree
     - Routed, sign-off
   * - Setup slack, slow corner
     - -0.025 ns
     - -2.977 ns, 338 endpoints
   * - Hold slack, fast corner
     - met
     - -0.144 ns, 26 endpoints
   * - Routing violations
     -
     - 4 on TopMetal1 (36 before the ECO stage)

Top DRC
-------

Sign-off's DRC of the top, run alone on the same GDS after this record was
first written, found one fault, a TopMetal1 space at the shorts above. It
reads the partitions and the SRAMs as black boxes and does not check
density, which matters at a top without fill.

.. code-block:: text

   FAIL  drc   3 of 4 items passed, 2798 s
         fail rule/TM1.b: 1 of '5.22. TM1.b: Min. TopMetal1 space or notch: 1.64 um.'
              at (974.06, 1053.57) in shuksan_ce
         note: density was not checked

Unchecked
---------

The stricter antenna reading of the top finds 1,056 shapes, the worst at a
cumulative ratio of 1,622 on partition gates that the north buses drive,
since a partition input has no diode inside and its abstract carries no
antenna values.

sky130 reference
----------------

The sky130 netlist of the frozen RTL has 136,144 cells and
887,929 um2 of cells, and its worst setup slack at 90 MHz is +3.660 ns
(ss, 1.60 V, 100 C). The slack is an estimate, since the SRAM has only a
typical view.
