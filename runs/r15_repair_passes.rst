R15 Routed repair in passes, and R15p at the maximum capacitance
=================================================================

R14's routed repair met setup at its 0.2 ns margin on the extraction that
it read, yet sign-off found 0.174 ns missing on 5 endpoints and 11 slew and
capacitance pins over their limits. Extracted again at the maximum
capacitance, R14's database before the repair reads the worst of those
paths at -0.043 ns, and R14's routed database reads it at -0.17 ns, as
sign-off does. The repair's reroute of 523 nets lengthened the path's last
net from 46 fF to 67 fF. The flow's extraction and sign-off's agree, so the
miss comes from the reroute after the repair and not from the reading.

The routed repair now runs in passes (``ECO_FINAL_PASSES``, three at the
top). Each pass after the first extracts the rerouted database again at the
maximum capacitance and ends the loop once setup, hold, slew and
capacitance are met. Otherwise it repairs and reroutes once more. The
passes over nets with violations also end when a route of their own leaves
the same nets, since R14's router kept the same two nets at the die's west
edge through all five passes, about 7 minutes each. R14p's one capacitance
miss came from the partition's repairs reading the nominal extraction, and
R15p reads its slow corner at the maximum capacitance as the top does.

R15p was built from commit ``1843e8c`` and R15 from ``a9871db``, whose
flow adds the passes. The partition ran at five threads and the top at
eight, side by side.

Trial on R14's routed database
------------------------------

The passes were first tried as a scripted ECO on R14's saved routed
database. Its first pass read -0.17 ns and took the worst path to
+0.037 ns with 19 cells sized up and 2 repeaters, and met hold with 4
buffers. The detailed router then refused the database that had been read
back from disk.

.. code-block:: text

   [INFO FLW-0824] final repair, pass 1
   worst slack max -0.17
       final |  0 |  19 |  0 |  0 |  31 |  +0.0% |  0.037 | ...
   [INFO FLW-0831] 119 nets routed again
   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(0.96, 228.48) end=(1.92, 229.32), layer Metal3 on net ring_out_data[8]

R14's route stage rerouted 523 nets of the same database without this
error, which suggests that the router keeps its own copy of the design
between runs in one session and imports the wires again only from a
database read from disk, where the short jogs at port and partition pins
fail. A repair that reroutes therefore runs inside the route stage, as
the passes do.

Partition R15p
--------------

R15p's synthesis, floorplan, placement, clock tree and global route
databases have the same checksums as R14p's, both built at five threads,
so the flow repeats exactly to the global route. The route stage took
1 hour 20 minutes against R14p's 1 hour 50 minutes, and the whole build
91 minutes.

.. code-block:: text

   [INFO FLW-0815] ECO round 1     worst slack max 0.20   min 0.07   10 antenna diodes added
   [INFO FLW-0815] ECO round 2     worst slack max 0.40   min 0.05    5 antenna diodes added
   [INFO FLW-0815] ECO round 3     worst slack max 0.39   min 0.05    2 antenna diodes added
   [INFO FLW-0824] final repair    worst slack max 0.39   min 0.05
   [INFO FLW-0825] 3 cells added or resized
   [INFO FLW-0831] 6 nets routed again

Its sign-off passes every check but one. The electrical check passes, so
the maximum capacitance mended R14p's pin. The comparison of the final
netlist with the RTL (rtl) fails. It finds 13 registers of the RTL without
a partner in the netlist, bit 0 of the FFT's difference registers, and 193
registers that they feed are left unproved. R14p's sign-off passed the same
check on a netlist synthesized to the same checksum from the same RTL, and
the comparison of the final netlist with the synthesized one (equiv)
passes in both. R15p's check ran while the top routed on eight threads
beside it, and its second attempt used a lower conflict limit than R14p's.
A second sign-off of R15p on the same files (four jobs, its own output
folder) passed the rtl check with every point proved, so the check's
verdict on this netlist depends on the run. That second run had passed 27
checks, gate simulation and mutants among them, and was still in its DRC
when this record was written, so neither run is a SIGNOFF PASS. The first
run's DRC passed on the same GDS.

.. code-block:: text

   FAIL  rtl  4 of 6 items passed
         fail registers: 193 of 1219 registers' next states differ from the RTL:
              u_fft.u_butterfly.second_difference_i[10], ...
         note: 13 registers of the RTL have no partner: u_fft.u_multiplier.operand_difference_q[0], ...
   SIGNOFF FAIL ce_antenna (not signed off): 29 passed; failed: rtl
   second run:  PASS  rtl  6 of 6 items passed
   figures: ... setup_slack_ns=0.43541 hold_slack_ns=0.058802 power_mw=14.992 ...
   port_diodes: pass, 122 inputs each with a diode on the port's net
   antenna: pass, 0 shapes over 220, 0 standing
   SCAN PASS

The sign-off compared the lock, which R14p's, run from a checkout without
the lock beside it, had not.

.. image:: r15_ce_antenna_routed.png
   :alt: routed partition R15p, macro column on the west and logic on the east

Top R15
-------

R15 was laid out on R14p's views while R15p was built, since the two differ
only after the partition's route. R15p's abstract has the same pins, and
its obstruction on Metal1 to Metal5 starts at 2.255 um from its west edge
where R14p's starts at 1.775 um. Its outputs differ by at most 73 ps at the
slow corner and 40 ps at the fast corner (``rd_data``). R15p's files were
put in the top's build before its finish stage, which R15 did not reach.

Placement met timing at +0.009 ns, and the clock tree at +0.007 ns with
812 hold buffers. Global routing left hold at -0.518 ns at
``near_cir_index[9]``, a register fed straight from a partition's output,
which only the routed repair's delay cells can mend. The detailed route
ended with 2 violations, and the stage's antenna repairs and their routes
left 45.

.. code-block:: text

   [INFO FLW-0824] final repair, pass 1
   worst slack max -0.20
   worst slack min -0.41
       final |  0 |  24 |  0 |  0 |  17 |  +0.0% |  0.100 | ...
   [INFO FLW-0838] 1 repeaters on failing paths
   [INFO RSZ-0098] No setup violations found
   [INFO FLW-0845] 1 delay cells at hold endpoints
   [WARNING FLW-0835] electrical repair stopped: ODB-1200
   [INFO FLW-0843] 13 repeaters on nets over the slew or capacitance limit
   [INFO FLW-0825] 164 cells added or resized
   [INFO FLW-0831] 414 nets routed again

The reroute did not converge. R14's reroute of 523 nets went from 5,051
violations to 6, and R15's of 414 nets from 5,050 to 105 at the router's
20th iteration. Each following route made more than it mended.

.. list-table::
   :header-rows: 1

   * - Route
     - Violations at the start
     - Violations at the end
   * - 414 nets of the first pass
     - 5,050
     - 105
   * - after 25 antenna diodes
     - 1,420
     - 144
   * - 28 nets with violations
     - 573
     - 171
   * - after 10 antenna diodes
     - 413
     - 201

The last report holds 195 shorts and 6 spacing faults. The shorts lie on
TopMetal1 over ``u_ant0`` and ``u_ant3``, between the top's broadcast nets
to the north partitions (``near_sym_gold_x2``, ``near_cfg_window_pre``,
``near_cfg_port_enable``) and the partitions' supply straps and
obstructions. Over a partition TopMetal1 is the only free layer. R15 was
stopped 3 hours 25 minutes into its route stage, in its second pass over
violating nets, since it could not end in time for sign-off.

The top's route stage lets the global router overflow
(``allow_congestion``), and the reroutes inherit that. A probe
(``tools/reroute_guides.tcl``) repeated the first pass's repair on R15's
database before the repair and stopped at the reroute's global route, once
with overflow allowed and once without. On the database read back, the
repair changed 129 cells and 321 nets, where R15's own changed 164 and 414.
Both probes gave the 706 nets then without wires the same guides, 51 of
them on TopMetal1 over a partition, and neither overflowed, so the
overflow setting is not the cause.

.. code-block:: text

   R15  probe: allow 0, 706 rerouted nets, 51 TopMetal1 guide boxes over a partition
   R15  probe: allow 1, 706 rerouted nets, 51 TopMetal1 guide boxes over a partition
   R14  probe: allow 1, 754 rerouted nets, 45 TopMetal1 guide boxes over a partition

R14's database before its repair, probed the same way, gives about as many
such guides, and R14's reroute converged. The partition abstracts of R13p
and R14p differ only where their Metal1 to Metal5 obstruction starts at
the west edge. So the cause of R15's shorts is open, and the next attempt
looks for it in the detailed router's first iterations on the rerouted
nets before changing the flow.

.. list-table::
   :header-rows: 1

   * - Figure
     - R14p
     - R15p
   * - Setup, sign-off
     - +0.420 ns
     - +0.435 ns
   * - Hold, sign-off
     - +0.069 ns
     - +0.059 ns
   * - Capacitance pins over
     - 1, 302.2 fF
     - 0
   * - IR drop
     - 0.14%
     - 0.13%
   * - Route stage
     - 1 h 50 min
     - 1 h 20 min
   * - Sign-off
     - electrical fails
     - rtl fails in the first run, passes in the second

.. list-table::
   :header-rows: 1

   * - Figure
     - R14
     - R15
   * - Placement setup
     - +0.014 ns
     - +0.009 ns
   * - Clock tree setup, hold buffers
     - -0.029 ns, 889
     - +0.007 ns, 812
   * - Global route hold
     - -0.298 ns
     - -0.518 ns
   * - Routed repair, first pass
     - -0.72 ns to met, 523 nets rerouted
     - -0.20 ns to met, 414 nets rerouted
   * - Violations after the routed repair
     - 6, left at the west edge
     - 201 and rising, run stopped

Not checked
-----------

R15 has no routed database, so it has no sign-off, DRC, pictures or port
record. The top's RTL checks were run apart at this commit (``signoff run
--only lock,design,bench,mutants,coverage``, two jobs), and pass with one
surviving mutant (90, in the estimator's decision counter). Whether the
passes after the first converge on a route is untested, since R15 did not
reach its second pass. R15p's second sign-off had not finished its DRC, so
the partition had no single run that passed when this record was written.
A third run on the same files is a SIGNOFF PASS (runs record R16).
