R16 Full route after the routed repair, and R15p signed off
===========================================================

R15's routed repair rerouted the 414 nets that it changed among the fixed
wires of every other net, and the router stalled at 105 violations, then
added more in each later route. They were TopMetal1 shorts over
``u_ant0`` and ``u_ant3``, where the partition's abstract and the top's own
Metal5 obstruction leave TopMetal1 as the only free layer. A broadcast
net that must change columns there can do so only by a wrong-way jog on
TopMetal1, and among fixed neighbours the router placed such jogs across
neighbouring wires and the partitions' straps. The same stage's first
route, in which every net is routed, ended with 2 violations. R16's first
route ended with none, and it holds 77 such wrong-way jogs on 15 nets,
with 160 TopMetal1 wires across ``u_ant0`` and 135 across ``u_ant3``,
where each partition leaves about 335 free tracks. The layer is therefore
usable when every net can move.

The routed repair now routes every net again after its changes
(``ECO_FINAL_FULL_ROUTE``), on the guides that the global router kept for
each unchanged net and on new guides for the changed ones. A pass then
costs a full detailed route, about 40 minutes at eight threads, so the top
runs two passes. The repair adds its antenna diodes itself before that
route, and the stage's own antenna repair after the first route, with its
two routes, is skipped.

R16 is the top on R15p's views, from commit ``db4d0df`` through the first
detailed route. Its stage then stopped in the repair: the diodes that it
had just added changed the netlist after the extraction, and timing repair
refused the parasitics (EST-0104). Commit ``f221812`` extracts the block
again after the diodes. The repair and its full route then ran as a stage
of their own (``make eco``, at commit ``f221812``) on the database that
the route stage had kept before its repair, and the finish stage
followed.

A database read back from disk
------------------------------

R15's scripted repair on a saved database failed when the router refused
wires at port, macro and partition pins as non-orthogonal (DRT-1010). The
same happens with no repair at all: R15's database before its repair, read
back and routed for one iteration, names 33 nets. With their wires removed,
a second attempt named 28 others, so the faults come in batches and
removing them one batch at a time does not end in reasonable time. A
repair as a stage of its own therefore routes every net again, which the
router accepts, and ``make eco`` always does so.

.. code-block:: text

   first attempt, 33 nets:
   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(0.96, 228.48) end=(1.92, 229.32), layer Metal3 on net ring_out_data[8]
   second attempt, with those nets' wires removed, 28 others:
   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(0.96, 235.62) end=(14.4, 235.2), layer Metal4 on net ring_out_data[9]

R15p's sign-off
---------------

A third sign-off of R15p on the same files (six jobs, with R16's build
beside it at eight threads) is a SIGNOFF PASS, every check passed in 81
minutes. The rtl check, which failed in the first run with 13 registers of
the RTL unpartnered, passed here as in the second run. Its verdict on one
netlist thus changed between runs, and the cause is not known.

.. code-block:: text

   PASS  rtl          6 of 6 items passed, 4281 s
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed, 4874 s
   figures: ... setup_slack_ns=0.43541 hold_slack_ns=0.058802 power_mw=14.992 ...
   SIGNOFF PASS ce_antenna: 30 passed; not applicable: frozen, rebuilt, levels, faults

Top R16
-------

R16 was laid out on R15p's views, which its build copied in before its
synthesis, with eight threads. Placement met setup at +0.04 ns, and the
global route left hold at -0.342 ns at ``near_cir_last[1]``, a register
fed straight from a partition's pin, for the routed repair as in R15. The
first detailed route ended with no violation after 40 minutes.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 14388.
   [INFO DRT-0199]   Number of violations = 59.
   [INFO DRT-0199]   Number of violations = 0.
   Took 2396 seconds: detailed_route ... -droute_end_iter 20
   [INFO FLW-0846] 271 antenna diodes added
   [ERROR EST-0104] inconsistent parasitics state

The repair stage then took 2 hours 2 minutes for two passes and the
finish. Each full route of about 59,000 nets ended with no violation, in 25
to 40 minutes, and each antenna reroute after it ended with none as well.
One worker of the second antenna reroute took 22 minutes on its own.

.. code-block:: text

   [INFO FLW-0824] final repair, pass 1
   worst slack max -0.27
   worst slack min -0.31
   [INFO RSZ-0035] Found 12 fanout violations.
   [INFO RSZ-0038] Inserted 75 buffers in 102 nets.
   [INFO FLW-0825] 204 cells added or resized
   [INFO FLW-0831] 59024 nets routed again
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-0846] 52 antenna diodes added
   [INFO FLW-0824] final repair, pass 2
   worst slack max -0.25
   worst slack min 0.03
       final |  0 |  13 |  0 |  0 |  21 |  +0.0% |  0.204 | ...
   [WARNING FLW-0835] electrical repair stopped: RSZ-0074
   [INFO FLW-0825] 42 cells added or resized
   [INFO FLW-0831] 59050 nets routed again
   [INFO DRT-0199]   Number of violations = 0.

The full route settles the TopMetal1 shorts: every route of R16 ended
clean. Setup did not hold. The second pass's timing repair met every
endpoint at +0.204 ns on its extraction, and sign-off reads -0.738 ns on
15 endpoints. The flow's own extraction of the final database reads the
same -0.738 ns on the same path, so the loss is in the database and not in
the reading. The path, ``u_interp/stream_port[1]`` to
``u_interp/selected[198]``, held +0.487 ns before the routed repair. It
now passes three buffers of the routed repair's electrical repair, which
runs after the timing repair in each pass. By the order of their names,
``fanout21527`` came from the first pass, and ``fanout21607`` and
``fanout21605`` (an sg13g2_buf_1 of 0.69 ns driving eight loads) from the
second, after its timing repair, so that no repair saw them. OpenROAD counts each antenna diode as a load
where sign-off does not, and after the first pass's 271 diodes the
electrical repair found 12 nets over the fanout limit of 8. In the second
pass it also stopped 20 times on nets without a global route (RSZ-0074)
and kept what each attempt had inserted.

Fix and trial R16b
------------------

Commit ``722634a`` lets a block raise the routed repair's fanout limit
(``ECO_FANOUT_LIMIT``, 12 at the top, since sign-off holds 8 without the
diodes), and sizes for setup once more after the electrical repair. R16b
ran it as one pass of ``make eco`` on R16's routed database, at six
threads beside R16's sign-off, in 66 minutes with the finish.

.. code-block:: text

   [INFO FLW-0824] final repair, pass 1
   worst slack max -0.74
   worst slack min 0.03
       final |  0 |  15 |  0 |  0 |  11 |  +0.0% |  0.156 | ... u_interp/selected[198]
   [INFO RSZ-0032] Inserted 11 hold buffers.
   [WARNING FLW-0835] electrical repair stopped: RSZ-0074
       final |  0 |   2 |  0 |  0 |   0 |  +0.0% |  0.208 | ... u_interp/selected[198]
   [INFO FLW-0825] 35 cells added or resized
   [INFO FLW-0831] 59068 nets routed again
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-0846] 5 antenna diodes added

Sign-off's parasitics, electrical and slack checks alone (``--only``) on
R16b read setup -0.111 ns on one endpoint, the enable of the window's
clock gate (``u_interp/in_count[6]`` to ``u_interp/u_window_gate.u_cell/GATE``),
hold +0.012 ns, and no slew, capacitance or fanout miss. Scan shift passes
on R16b's final netlist, and the stricter antenna reading passes on its
GDS with no shape over 220 (8 standing above 200, worst cumulative ratio
200.5). R16b has no full sign-off, since one takes longer than the time
that was left for this record.

.. code-block:: text

   FAIL  electrical   28 of 29 items passed
         fail pending/*: nothing fails under the pending row shuksan_ce:electrical: remove the row
   OPEN  slack        56 of 57 items passed
         fail setup/func/slow_1p08V_125C: -0.11095 ns (at least 0), u_interp/in_count[6]$_DFFE_PN0P_/Q
              to u_interp/u_window_gate.u_cell/GATE; 1 of 12897 endpoints miss
   figures: period_ns=7.142 setup_slack_ns=-0.11095 hold_slack_ns=0.011707

R16's sign-off
--------------

R16's sign-off ran at eight jobs with R15p's sign-off beside it in the
build. Every check that had ended when this record was written passes,
except slack and electrical, which stay open under their pending rows.
Its DRC had run over an hour, and two of the kit's decks, each on one
thread over the flat top, had not ended, as in R14. The decks that ended
found nothing.

.. code-block:: text

   PASS  lvs          11 of 11 items passed, 2082 s
         note: black boxes, not checked inside: ce_antenna (passed in .../signoff/ce_antenna/report.json)
   OPEN  electrical   25 of 28 items passed
         fail capacitance/func/slow_1p08V_125C: 2 pins over; worst near_sym_gold_x1[32]$_DFF_P_/Q 324.8 fF (at most 300), wire21615/X 311.3 fF (at most 300)
   OPEN  slack        56 of 57 items passed
         fail setup/func/slow_1p08V_125C: -0.73824 ns (at least 0), u_interp/stream_port[1]$_DFFE_PN0P_/Q to u_interp/selected[198]$_DFF_P_/D; 15 of 12897 endpoints miss
   PASS  routing      6 of 6 items passed
   PASS  ir           2 of 2 items passed     (worst drop 0.28%)
   PASS  rtl          6 of 6 items passed, 4421 s
   PASS  mutants      2 of 2 items passed, 4783 s
         note: survivor 90 (control): rtl/ce_dse_decision.sv:171: bit 1 of 'exceeded + {1'b0, exceeds}' inverted ...

The project's own checks on R16, with R15p inside: scan shift passes on
all 24 chains, the floorplan and pin checks pass, the stricter antenna
reading passes with no shape over 220 (8 standing above 200, worst
cumulative ratio 200.5), the traces of the RTL, both IHP netlists and the
sky130 netlist are identical over 21,888 transfers, and flat timing fails
only on the setup miss above.

.. code-block:: text

   mode     corner clocks        setup     hold into_setup into_hold out_setup out_hold unannotated  result
   func     slow   propagated   -0.738    0.167      0.056     0.651     1.821    0.303           0  FAIL
   func     fast   propagated    2.179    0.003      3.023     0.242     3.338    0.079           0  pass
   antenna: pass, 0 shapes over 220, 8 standing
   TRACES PASS
   SCAN PASS

.. image:: r16_shuksan_ce_routed.png
   :alt: routed top R16, four partitions over the south strip with TopMetal1 buses across the south pair

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - R14
     - R15
     - R16
     - R16b
   * - Router violations after the repair
     - 6 at the west edge
     - 201, TopMetal1 shorts
     - 0
     - 0
   * - Setup, sign-off
     - -0.174 ns, 5 endpoints
     - not routed
     - -0.738 ns, 15 endpoints
     - -0.111 ns, 1 endpoint (timing alone)
   * - Hold, sign-off
     - +0.027 ns
     - not routed
     - +0.003 ns
     - +0.012 ns (timing alone)
   * - Slew and capacitance pins over
     - 9 and 2
     - not routed
     - 0 and 2
     - 0 and 0 (electrical alone)
   * - Stricter antenna, shapes over 220
     - not read
     - not routed
     - 0
     - 0
   * - Detailed route stage with its repair
     - 4 hours 17 minutes
     - stopped after 3 hours 25 minutes
     - 40 minutes to the first route, then 2 hours for two passes and the
       finish
     - 66 minutes for one pass and the finish

What failed or went unchecked
-----------------------------

R16's route stage failed in its repair (EST-0104), and the repair ran as
``make eco`` from the database that the stage had kept. A clean build at
commit ``f221812`` would run the repair inside the route stage, and that
has not been run. R16's DRC had not finished, and its goals and record
were still to run, when this record was written, so R16 has no
verdict. R16b has only sign-off's parasitics, electrical and slack checks,
the scan shift and the stricter antenna reading, and no DRC, LVS, flat
timing or trace run. Why the
electrical repair stops on nets without a global route (RSZ-0074) in
every pass, and which of its attempts inserted which buffer, is not
known. The full route leaves the wires of unchanged nets on their old
guides but not on their old tracks, so setup can still move between a
pass's repair and its route; R16b's second setup sizing met +0.208 ns
before its route and sign-off read -0.111 ns after it, at another
endpoint.
