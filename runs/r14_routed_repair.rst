R14 Top on R13p's views with the routed repair at sign-off's capacitance
=========================================================================

R14 lays the top out again from its RTL on the views of R13p, whose output
drivers are sized for the load of a north partition's pins. Its routed
repair is new. It reads the slow corner with the extracted capacitance
raised by 12%, as sign-off's slow SPEF gives it, sizes and swaps, puts
repeaters on the gates of failing paths and on nets still over a limit,
puts delay cells at hold endpoints that hold repair leaves, buffers ports,
and holds the scan-enable nets. R14p rebuilt the partition with the port
buffers leaving each input's antenna diode on the port's net. The top ran
at eight threads and R14p at five, side by side. The flow scripts of both
are those of commit ``9197d47``. R14p was built from ``c81c3d0``, whose
flow differs only in the delay cells, which the partition does not use.

Routed repair trials on R13
---------------------------

R13's routed repair met setup on the flow's nominal extraction (-0.090 ns
at a 0.2 ns margin) and sign-off read -0.349 ns. Sign-off's slow SPEF
writes the nominal extraction with ``*C_UNIT 1.12 PF``, its maximum RC
corner. Read that way, R13's routed database misses setup by 0.71 ns on
144 endpoints before its repair. The worst path ends in an
``sg13g2_xnor2_1`` that drives 0.1 pF at 1.3 ns of slew, and its capture
clock arrives 0.73 ns before its launch clock. The new repair was tried on
R13's ``5_2_route_unrepaired.odb`` up to its reroute.

.. list-table::
   :header-rows: 1

   * - Trial
     - Repair
     - Result
   * - 1
     - moves unbuffer, sizeup, swap, buffer, clone and split
     - stopped by RSZ-0074, a net whose global route reaches only some of
       its pins, at -0.423 ns
   * - 2
     - unbuffer, sizeup and swap, parasitics of changed nets from the
       placement
     - stopped by RSZ-0074 before its first report
   * - 3
     - sizeup and swap, then an ``sg13g2_buf_8`` beside each gate of a
       failing path whose output slew exceeds 0.5 ns
     - -0.348 ns after sizing, 4 repeaters, then no endpoint within the
       0.2 ns margin, and hold met with 32 buffers. The electrical repair
       stopped by RSZ-0074.
   * - 4
     - trial 3, each net that stops the electrical repair held and the
       repair started again
     - 200 restarts, each on a new net, and 9 pins left at up to 0.39 pF
       on ``u_tone_pipe.partition_tone_data``
   * - 5
     - trial 3, 20 restarts, then a repeater at the driver of each net
       still over a limit
     - 9 repeaters, setup +0.20 ns and no slew or capacitance miss before
       the reroute
   * - 6
     - trial 5 with R13p's views, whose outputs break hold at the north
       partitions' registers
     - hold repair met hold with 163 buffers, +0.04 ns, and the delay
       cells found nothing left

The flow carries trial 5 and the delay cells of trial 6.

Top placement, tree and global route
------------------------------------

The stages before routing are R13's, on R13p's views. The north
partitions' faster outputs left hold misses at the top's registers beside
their pins, which the global-route stage's hold repair could not mend.

.. code-block:: text

   R14  3_5 place   check_place: shuksan_ce func wns 0.014 tns 0.000
        4_1 cts     final ... -0.029 ... 1 (setup); [INFO RSZ-0032] Inserted 889 hold buffers.
        5_1 grt     Total 1555443 501849 32.26% 0 / 0 / 0
                    final ... -0.018 ... 1 u_interp/... (setup)
                    final ... -0.298 -1.395 near_cir_valid[1]$_DFF_PN0_/D (hold)
                    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

Routed repair
-------------

The first detailed route ended with 6 violations. The routed repair then
read -0.72 ns of setup and -0.05 ns of hold at the maximum capacitance.

.. code-block:: text

   [INFO FLW-0824] final repair
   worst slack max -0.72
   worst slack min -0.05
   repair_timing ... -sequence sizeup,swap -repair_tns 100 -setup -verbose
       final |       0 |      40 |        0 |      0 |    23 |    +0.0% |   -0.041 | ...
   [INFO FLW-0838] 2 repeaters on failing paths
   [INFO RSZ-0098] No setup violations found
   [INFO FLW-0845] 3 delay cells at hold endpoints
   [INFO FLW-0837] 1010 scan-enable nets held in the electrical repair
   [INFO RSZ-0038] Inserted 23 buffers in 87 nets.
   [INFO FLW-0843] 1 repeaters on nets over the slew or capacitance limit
   [INFO FLW-0831] 523 nets routed again

The electrical repair did not stop this time. Six Metal3 spacing
violations at the die's west edge (x = 1.2 um, on ``scan_in[18]`` and a
net of the estimator) stayed through every pass over violating nets, and
each of the five passes ran a second detailed route after an antenna
repair that added no diode, since ``repair_antennas`` reports success
either way. The route stage took 4 hours 17 minutes, about an hour of it
in those second routes. The flow now counts the diodes that the antenna
repair adds.

Sign-off
--------

Sign-off of the top ran without the bench, mutants, coverage, gate
simulation and power, and DRC ran apart (``--only drc``). Setup misses by
0.174 ns on 5 of 12,899 endpoints, against 0.349 ns in R13, and hold is
met in every mode. The antenna check passes with no net over, and the
port-buffer item passes.

.. code-block:: text

   OPEN  slack        56 of 57 items passed
         fail setup/func/slow_1p08V_125C: -0.17443 ns (at least 0), u_interp/selected[37]$_DFF_P_/Q
              to u_interp/g_lane[0].g_part[0].sum_rows[85]$_DFF_P_/D; 5 of 12899 endpoints miss
   OPEN  electrical   16 of 28 items passed
         fail slew/func/slow_1p08V_125C: 9 pins over; worst place18488/A 2.563 ns (at most 2.507)
         fail capacitance/func/slow_1p08V_125C: 2 pins over; worst fanout21431/X 400.6 fF (at most 300),
              near_sym_gold_x2[54]$_DFF_P_/Q 336.9 fF (at most 300)
   FAIL  antenna      1 of 2 items passed
         fail pending/*: nothing fails under the pending row shuksan_ce:antenna: remove the row

Sign-off's routing and LVS checks pass, and IR drop is 0.32%. The
workload's traces of the RTL, of R14's netlists with R13p's and of the
sky130 netlist are identical (21,888 transfers, ``TRACES PASS``). The levels
check fails, because R13p's sign-off hashed ``rtl/ce_interp.sv`` before the
interpolator's lanes were written out, a change of the top alone. The
goals check found no bench figures, since the bench was left out.

.. code-block:: text

   SIGNOFF FAIL shuksan_ce (not signed off): 19 passed; failed: antenna, levels, goals;
     open: slack, electrical; not run: bench, coverage, mutants, gatesim, power, drc
   fail ce_antenna: build/signoff/ce_antenna/report.json says PASS, but changed since: rtl/ce_interp.sv

Sign-off's routing check passes, so the six spacing faults that the
router kept at the west edge are not faults of the kit's rules as sign-off
reads them. Flat timing (``tests/flat_timing/flat_timing.tcl``) reads
setup -0.175 ns and hold +0.023 ns, with paths into the partitions at
+0.007 ns of setup.

The failing paths are no longer wire-bound. The launch register
``selected[37]`` is clocked at 4.112 ns through the window's clock gate
``u_interp/u_window_gate``, and the capture register at 3.422 ns through
the pipeline's gate ``u_pipe_gate``. The tree below the window gate is
about 0.7 ns deeper, since R13's copies gave the window four times its
registers. Balancing the gated subtrees is the next fix.

Partition R14p
--------------

R14p keeps the diode on each input's net, and its port buffers fell from
121 to 1 (the clock's). Its sign-off passes every check but one, a
capacitance pin of the partition's own logic at 302.2 fF against 300 fF
(``u_fft/read_address[3]``, slow corner). The partition's repairs read the
nominal extraction, so the maximum capacitance that the top now reads
(``ECO_SLOW_CAPACITANCE``) is the fix for its next build.

.. code-block:: text

   SIGNOFF FAIL ce_antenna (not signed off): 28 passed; failed: electrical
   figures: ... setup_slack_ns=0.42004 hold_slack_ns=0.068515 power_mw=14.994 ...
   port_diodes: pass, 122 inputs each with a diode on the port's net
   antenna: pass, 0 shapes over 220, 0 standing

.. list-table::
   :header-rows: 1

   * - Figure
     - R13
     - R14
   * - Setup, sign-off
     - -0.349 ns, 5 endpoints
     - -0.174 ns, 5 endpoints
   * - Hold, sign-off
     - +0.006 ns
     - +0.027 ns
   * - Slew pins over
     - 6, worst 2.984 ns
     - 9, worst 2.563 ns
   * - Capacitance pins over
     - 7, worst 347.2 fF
     - 2, worst 400.6 fF
   * - Unbuffered ports
     - 4
     - 0
   * - Antenna nets over, sign-off
     - 1
     - 0
   * - Partition inside
     - R12p
     - R13p

Not checked
-----------

The top's sign-off left out the bench, mutants, coverage, gate simulation
and power, which CI runs on the RTL except for gate simulation and power.
Its DRC ran apart and had not finished when this record was written, nor
had the stricter antenna reading of R14's GDS. R14 still holds R13p, whose
inputs have no diode on their nets, and the top was not laid out on
R14p's views.
