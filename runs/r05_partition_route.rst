R05 Partition routing and sign-off
==================================

``make final BLOCK=ce_antenna`` took the partition from placement through
the clock tree, global and detailed routing, a routed ECO, fill and GDS, and
``signoff run signoff/ce_antenna.toml`` judged each result in full. The
partition was then written as the top's abstract and Liberty views, one
corner per session.

First route (R05a)
------------------

With the flow's stock reservation of routing resources replaced by 0.65 of
Metal2 and 0.5 of Metal3, global routing overflowed by 123, in the 10 um
lane west of the macro column and at the mouth of channel B. At 0.4 and 0.3
it routed with no overflow, and detailed routing ended with no violation.
Sign-off then found five kinds of miss:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.62235 ns, u_fft/step[1]$_DFFE_PN0P_/Q to u_fft/u_multiplier/operand_sum_q[8]$_DFF_P_/D
   fail hold/func/fast_1p32V_m40C: -0.056156 ns, u_seq/fft_destination[1]$_DFFE_PN0P_/Q to u_banks/u_ram_i1/u_macro/A_ADDR[6]
   fail slew/func/typ_1p20V_25C: 336.91 ps (at most 150), u_banks/u_ram_i0/read_data[5]$_DFF_P_/CLK
   fail slew/func/slow_1p08V_125C: 66 pins over; worst u_banks/_389_/A 3.296 ns (at most 2.507)
   fail registers: 1 of 1226 registers' next states differ from the RTL: u_banks.fft_read_bank_first[0]

The setup path held a chain of 18 minimum-size rebuffer cells, 1.9 ns,
which repair after global routing had strung in. The clock slew was on a
register hung from a level-5 net of the tree, 60 um clusters apart. The
register difference came from synthesis merging ``fft_destination[0]``
into ``fft_source[1]``, which load the same value in every state. DRC, LVS,
the power grid and IR drop passed (0.13% of drop against 1.5%).

Fixes (R05b to R05d)
--------------------

- Timing repair after the tree removes rebuffer chains and repairs by
  sizing, and repair after global routing does not rebuffer.
- Clusters of 30 um, and a buffer beside every register more than 150 um
  from the tree buffer that drives it (five in the partition).
- Hold is repaired to 0.08 ns, and the SRAM clock pins are taken early from
  their branch's first buffer.
- A routed ECO on extracted parasitics (``flow/eco.tcl``) repairs timing,
  then slew, capacitance and fanout, buffers ports, and routes the block
  again. The first version extracted once more after its route, which
  dropped the router's patches and left 8,734 minimum-area markers on
  Metal2 (R05b). The ECO now runs two rounds and repairs antennas after each
  route.
- The butterfly's output selects are registered a cycle ahead, proved
  equivalent, which took 1.6 ns of decode off the operand path.
- A synthesis hook keeps the two equal sequencer flops apart.
- In R05d the ECO repairs setup with 0.2 ns of margin and slew and
  capacitance with 30%, because its extraction uses the nominal rules and
  sign-off's slow corner rules about 11% higher, and it buffers input ports
  that reach logic.

R05d signs off every check but three (26 passed):

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.037419 ns (at least 0), u_fft/inverse_q$_DFF_PN0_/Q to u_fft/u_butterfly/first_sum_q[16]$_DFFE_PP_/D; 2 of 2597 endpoints miss
   fail slew/func/slow_1p08V_125C: 2 pins over; worst u_banks/u_ram_i0/u_macro/A_MEN 1.205 ns (at most 0.5952)
   fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[1]
   fail synth/test=workload: fails from seed2: ERROR core 0: est_valid high while core_rst_n is asserted
   figures: power_mw 14.99, ir_drop_pct 0.12, utilisation_pct 60.1, clock_latency_ns 2.10, clock_skew_ns 0.71, clock_slew_ps 116.9

The gate-level failure came from the bench: with random power-up state, a
flop whose synchronized reset starts low is cleared only at the first
clock edge, where the bench already checked ``est_valid``. The check now
starts at the second edge in reset, and ``signoff run --only gatesim`` on
the R05d layout then passes 24 of 24 runs.

A trial with signals on Metal2 to Metal4 only, to leave Metal5 to the top,
overflowed by 3,641 in global routing and was dropped.

.. list-table::
   :header-rows: 1

   * - Check
     - R05a
     - R05b
     - R05c
     - R05d
   * - Setup, slow (ns)
     - -0.622
     - -0.304
     - -0.226
     - -0.037
   * - Hold, fast (ns)
     - -0.056
     - met
     - met
     - +0.076
   * - Clock slew, typical (ps)
     - 337
     - not reached
     - not reached
     - 117
   * - Electrical
     - 66 slew, 10 capacitance pins
     - 10 slew pins, 3 port buffers
     - 4 SRAM input slews, 1 port buffer
     - 2 SRAM input slews, 1 port buffer
   * - Routing markers
     - clean
     - 9,800 minimum-area
     - not reached
     - clean
   * - RTL comparison
     - 1 register differs
     - 1 register differs
     - not reached
     - passes

DRC, LVS, antennas, the power grid, the clock checks, equivalence and the
RTL comparison pass in R05d. Power from the sustained workload is 14.99 mW
and the static drop 0.12% of the supply, against the partition's share of
1.5%. The scan shift passes on four chains of 305 flops. Flat timing with
the top was not run, since the top has no routed netlist (R06).
