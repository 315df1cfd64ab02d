R04 sky130 reference netlist at 90 MHz
======================================

The sky130 reference was synthesized from the RTL with the sky130 wrappers,
for sky130_fd_sc_hd at the ss corner (1.60 V, 100 C), and timed at 90 MHz
(11.111 ns) on ``core_clk`` and 25 MHz on ``ring_clk``. Each 256x32 is one
sky130_sram_1kbyte_1rw1r_32x256_8 and each 256x64 is two, 16 macros in all.
The macro has a typical view only (1.8 V, 25 C), so its cell delays carry a
derate of 10% in place of the cells' 5%, and every figure that rests on it
is an estimate.

Synthesis (Yosys with its slang front end) maps with ABC's area script,
which maps for delay, with no full-adder map and with Kogge-Stone carry
lookahead. The four partition instances share one module, which is mapped
once. The interpolator and the delay-spread estimator stay modules of their
own, and the smaller units are flattened into their parents. Nets are timed
with the kit's Small wire load model, and the clocks are ideal.

The first timing of the Yosys netlist missed by 172 ns:

.. code-block:: text

   901    3.044  156.859  122.674  123.377 ^ _11619_/Y (sky130_fd_sc_hd__o21ai_0)
   cir_valid[0]$_DFF_PN0_/RESET_B (sky130_fd_sc_hd__dfrtp_1)  -48.979  123.379 -172.358 (VIOLATED)
   u_ant0/u_fft.u_butterfly.held_difference_i[0]$_DFFE_PP_/DE (sky130_fd_sc_hd__edfxtp_1)    9.42   15.12   -5.70 (VIOLATED)

ABC sees a net that leaves its logic for register pins as a single output,
so it never buffers one. The top's synchronized reset came out as one
minimum-size gate driving 901 reset pins, and the butterfly's register
enables drove 72 pins each. The netlist is now given buffer trees by fanout
and gain (OpenROAD ``repair_design -pre_placement``, with no placement)
before it is timed. That added 3,337 buffers and 63,637 um2, 7.7% of the
cell area. The delivered netlist ``build/sky130/shuksan_ce.v`` is the
buffered one, and it is flat.

A first buffered run still had Yosys's own ABC pass ahead of the mapping. It
met 90 MHz with 101,259 cells. Without that pass the one ABC run starts
from Yosys's generic gates, and the worst slack doubled for 35% more cells.
The unbuffered figures are those of the final synthesis:

.. list-table::
   :header-rows: 1

   * - Figure
     - Unbuffered
     - Buffered, with Yosys's ABC pass
     - Buffered, final
   * - Worst setup slack, all groups
     - -172.36 ns
     - +1.871 ns
     - +3.779 ns (estimate)
   * - Worst setup slack, ``core_clk`` paths
     - -5.70 ns
     - +1.871 ns
     - +3.779 ns (estimate)
   * - TNS
     - -156,837 ns
     - 0
     - 0
   * - Slew and capacitance violations
     - 4,849
     - 224, all on SRAM pins
     - 224, all on SRAM pins
   * - Cells, macros excluded
     - 133,015
     - 101,259
     - 136,352
   * - Cell area, macros excluded
     - 827,083 um2
     - 747,916 um2
     - 890,721 um2

The worst path is the same in all four partitions. The step's phase selects
the butterfly output, and the carry of the +1 in the forward transform's
rnd(y / 2) then ripples through about a dozen NOR, NAND and inverter stages,
6.83 ns in all:

.. code-block:: text

   u_ant0/u_fft.write_data[14]$_DFF_P_/D (sky130_fd_sc_hd__dfxtp_1)   10.611    6.833    3.779 (MET)
   u_ant0/u_fft.u_butterfly.second_difference_q[17]$_DFFE_PN_/D (sky130_fd_sc_hd__edfxtp_1)   10.338    6.412    3.927 (MET)
   u_ant0/u_fft.u_twiddle.u_rom.sine[4]$_DFF_P_/D (sky130_fd_sc_hd__dfxtp_1)   10.614    6.560    4.054 (MET)

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Cell area (um2)
     - Macros
     - Macro area (um2)
   * - Each partition ``u_ant0`` to ``u_ant3``
     - 18,431 to 18,432
     - 117,652 to 117,672
     - 3
     - 572,138
   * - Top's own
     - 62,626
     - 420,074
     - 4
     - 762,850
   * - Total
     - 136,352
     - 890,721
     - 16
     - 3,051,401

The buffers were named by the tool, so a few that serve a partition count
at the top. Before buffering each partition had 18,053 cells.

The sustained workload was run on this netlist in Verilator, with cell
models written from the Liberty view and the kit's SRAM model. It passed and
gave the RTL's 21,888 transfers exactly, with 12,500 cycles a symbol and a
latency of 7,418 cycles. The simulation has no delays, so it checks the
function only.

Estimates
---------

The macro's read data comes 0.375 ns after the falling edge in its derated
typical view, and the wrapper's flop takes it at the next rising edge with
4.446 ns to spare. Its inputs have 7.802 ns to spare. Both figures are
estimates, because the kit gives no access time at the ss corner. The read
path has half a period, so it is the first that a slower macro would break.
The worst slack of +3.779 ns lies on a path without a macro, but it is the
worst only while the macro paths are as fast as the typical view says, so it
is an estimate too. The areas are not estimates.

Not run and unmet
-----------------

The 224 SRAM input pins see slews of 0.15 to 0.43 ns against the view's
limit of 0.04 ns, which no cell of the kit meets at the ss corner, and they
were not repaired. ``check_setup`` lists the two reset ports without an
input delay and one endpoint as unconstrained, the core-domain synchronizer
of the raw ring reset. That path is bound by the 7.0 ns maximum delay from
the port and has 6.49 ns of slack. The port budgets are the specification's
in nanoseconds (2.9 ns, 3.6 ns and 18 ns), not scaled to the longer period.
Hold (0.045 ns with ideal clocks) is not judged. The netlist has no scan
chains, and its scan outputs are tied low. Placement, the clock tree,
routing, extraction and the fast corner were not run.

``make sky130`` took 2 minutes 35 seconds on 4 threads: 84 s of synthesis,
48 s of buffering and 23 s of timing. It writes the same netlist on every
run. The workload's Verilator build took 10.5 minutes and its run 6 s.
