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

The routed ECO stage now routes those nets again from fresh guides
(``flow/eco.tcl``).

sky130 reference
----------------

The sky130 netlist of the frozen RTL has 136,144 cells and
887,929 um2 of cells, and its worst setup slack at 90 MHz is +3.660 ns
(ss, 1.60 V, 100 C). The slack is an estimate, since the SRAM has only a
typical view.
