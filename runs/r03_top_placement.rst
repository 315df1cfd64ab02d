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
The magnitudes were then registered ahead of the shift, which left 1.5 ns of
logic behind the far register and 3.4 ns in the shift stage before
placement. R03d placed worse:

.. code-block:: text

   u_dse/g_lane[2].u_lane.magnitude_i1[2]$_DFF_P_/Q (sg13g2_sdfrbpq_2)             0.415
   u_dse/_13816_/Y (sg13g2_o21ai_1)                 0.126    1.889    1.447    6.351
   u_dse/_13837_/Y (sg13g2_nand2b_1)                0.130    1.215    1.000    9.018
   u_dse/g_lane[2].u_lane.component_i2[2]$_DFF_P_/D (sg13g2_sdfrbpq_1)    6.55    9.62   -3.06 (VIOLATED)

The leading-one search is a chain of about 15 gates, and two minimum-size
gates drive 0.13 pF each, 2.4 ns between them. The lane's cells are spread
over a strip that is 90% full, and the repair after placement does not
rebuffer. The lane of the north-east partition is the only failing logic at
the top. Its fix is open: a leading-one search as a tree, a fence that keeps
each lane together, and a strip with room, which needs a smaller
interpolator.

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
   * - R03d
     - -3.06
     - -21.53
     - 50,664
     - 1,927.80

The south strip is 514 um high against about 330 um in the plan, and the die
is 1.41:1, because the top's own logic is larger than planned. Hold, the
clock tree and routing were not run.
