R03 Top placement at 140 MHz
============================

The top was placed with the partition's abstract and its slow and fast
views, each written in a session of its own, with the partitions in the 2x2
grid of the plan and the coefficient tables stacked in the strip's east part.

In the first run (R03a, TAPS 6) every failing endpoint lay in the
delay-spread estimator's lanes. One stage formed the two squares of a tap,
their sum and the normalization, 10.55 ns after placement:

.. code-block:: text

   u_dse/g_lane[1].u_lane/fraction0_2[0]$_DFF_P_/D (sg13g2_sdfrbpq_1)    6.49   10.55   -4.06 (VIOLATED)

The lane was split into six stages and the pair sums and the decision's
operands were registered. In R03b (TAPS 4) the miss moved to the lane's
input stage for the north partitions, lanes 1 and 2, whose taps crossed the
die from the near-partition register in one cycle:

.. code-block:: text

   u_dse/g_lane[2].u_lane/component_q1[1]$_DFF_P_/D (sg13g2_sdfrbpq_2)    6.60    8.06   -1.45 (VIOLATED)

The ``cir_`` taps have no ready, so a second register stage in the channel
costs only a cycle, and it was added. Synthesis now also flattens small
modules (R01), which took the top's own cells from 78,870 to 50,395 and its
cell area from 877,242 to 625,774 um2, so the die fell from 2,101.68 to
1,924.02 um in height. In R03c the input stage of lane 2 still misses:

.. code-block:: text

   check_place: shuksan_ce func wns -1.257 tns -3.368
   cir_data[95]$_DFF_P_/Q (sg13g2_sdfrbpq_2)                               0.418
   u_dse/_14094_/Y (sg13g2_o21ai_1)                 0.140    2.105    1.646    6.723
   u_dse/g_lane[2].u_lane.component_q1[1]$_DFF_P_/D (sg13g2_sdfrbpq_1)    6.46    7.72   -1.26 (VIOLATED)

The stage holds about 5 ns of logic (magnitudes, the tap floor and the shared
shift) after a register far away, and a weak gate drives 0.14 pF at its end.
The next change registers the magnitudes before the shift.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ns)
     - TNS (ns)
     - Top's own cells
     - Die height (um)
   * - R03a
     - -4.06
     - -54.14
     - 105,489
     - 2,101.68
   * - R03b
     - -1.45
     - -11.62
     - 78,870
     - 2,101.68
   * - R03c
     - -1.26
     - -3.37
     - 50,395
     - 1,924.02

The south strip is 510 um high against about 330 um in the plan, and the die
is 1.41:1, because the top's own logic is larger than planned. Hold, the
clock tree and routing were not run.
