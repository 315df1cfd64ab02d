R02 Partition placement at 140 MHz
==================================

``make place BLOCK=ce_antenna`` took the partition through synthesis, scan
replacement, the floorplan of the plan, the power grid and global and
detailed placement, with the clock at 7.142 ns from the start. The placed
timing below is at the slow corner with 5% derates and 0.2 ns of setup
uncertainty, with ideal clocks.

.. code-block:: text

   [INFO FLW-0801] cells 167935 um2, macros 288800 um2, core 1310.40 x 657.72 um, die 1330.56 x 680.40 um
   Design area 500094 um^2 58% utilization.
   worst slack max -0.10
   tns max -0.38
   u_fft/u_multiplier/operand_sum_q[17]$_DFF_P_/D (sg13g2_sdfrbpq_1)    6.59    6.70   -0.10 (VIOLATED)
   u_fft/u_butterfly/second_sum_i[17]$_DFFE_PN_/D (sg13g2_sdfrbpq_1)    6.60    6.66   -0.06 (VIOLATED)

The worst paths are the transform's operand sum ahead of its multiplier and
the butterfly's second adder level. Both stages are single adders of 18 to 19
bits that drive a wide fan-out, and the miss of 0.10 ns is within the target
of 0.36 ns at placement. The shift and capture modes meet timing with 4.01 ns
to spare. Hold is not judged before the clock tree.

The four chains hold 305, 305, 305 and 302 flops, each on ``core_clk``
alone, and none ends on a synchronizer. ``make floorplan-check`` passes every
partition item: utilization, keep-outs, the macro column and orientations,
south-edge pins, TopMetal1 supply pins and the Metal1 to Metal5 signal
layers.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells after synthesis
     - 13,707
   * - Die
     - 1,330.56 x 680.40 um
   * - Placed utilization
     - 58%
   * - WNS, TNS (func, slow)
     - -0.10 ns, -0.38 ns

Not run: clock tree, routing and sign-off beyond ``--early``.
