R01 First synthesis and the interpolator taps
=============================================

The first synthesis of both levels ran with the flow's hierarchical
synthesis (``SYNTH_HIERARCHICAL = 1``, ``ABC_AREA = 1``, buffers removed) at
the IHP slow corner, with TAPS = 6. The partition came out near its plan,
and the top's own logic at more than five times its plan.

.. code-block:: text

   ce_antenna   13707 4.64E+05 cells
   shuksan_ce  105489 3.37E+06 shuksan_ce
                 6709 1.59E+05 ce_interp$shuksan_ce.u_interp
                 3985 3.48E+04 ce_interp_compressor$...g_pair[0].u_pair.u_compressor

The interpolator forms 4 TAPS products of 16 by 16 bits every cycle, since it
takes one input word a cycle, and held 81,163 of the top's cells. Each
tap-pair compressor was kept as a module of its own and synthesized without
its constant inputs. TAPS is the only setting that the specification lets
move the size, and four taps is the value nearest the plan:

.. list-table::
   :header-rows: 1

   * - TAPS
     - Partitions (4 x)
     - Top's own
     - Total
     - Against 80,000
   * - 6
     - 54,828
     - 105,489
     - 160,317
     - +100%
   * - 4
     - 54,828
     - 78,870
     - 133,698
     - +67%
   * - 4, small modules flattened
     - 54,828
     - 50,395
     - 105,223
     - +32%

TAPS was set to 4 and the cases regenerated. The bench passes at four taps
with 12,500 cycles a symbol and a latency of 7,418 cycles. The synthesis then
flattens modules below a cost of 20,000 into their parents
(``SYNTH_MINIMUM_KEEP_SIZE``), which lets the tap-pair products see their
constants. The top's cell count includes buffers.

The total stays 32% above the plan, and the top's own logic (50,395 cells)
is 2.7 times the planned 19,000, against the specification's ceiling of
38,000 cells with the sign-off's synthesis allowance of 1.5 times. The
interpolator is the cause. A smaller multiplier structure for it is open.
