R08 Partition ECO rounds and sign-off pass
==========================================

The partition was routed again from its R05d global route with a changed
ECO (``flow/eco.tcl``), and ``signoff run signoff/ce_antenna.toml --record``
passed all 29 checks. Its views were written again, one corner per session,
and its abstract is unchanged apart from a 0.5 um shift of one bloated
obstruction edge.

Causes
------

R05d missed setup by 0.037 ns on two endpoints and electrical limits on
one SRAM enable net and one port. Each had a cause in the ECO.

- The setup path ran through ``u_fft/u_multiplier/_14546_``, a
  ``sg13g2_nand3_1`` driving 87.7 fF at 1.197 ns of slew. The ECO saw
  +0.18 ns on it and could not mend it by sizing, and buffering was not
  among its moves.
- The SRAM enable net ``net6038`` was driven by ``wire6042``, a
  ``sg13g2_buf_1`` that the second and last round's electrical repair had
  placed. Its net was routed once and never extracted, so the 1.205 ns of
  slew at ``u_banks/u_ram_i0/u_macro/A_MEN`` went unseen.
- ``scan_in[1]`` drives the scan input of ``u_seq/fft_source[2]`` directly.
  The ECO's port rule took flops for non-logic and gave it no buffer, while
  sign-off wants a buffer or pad on every digital port.

Fixes
-----

The partition's ECO now runs three rounds, may buffer in setup repair
(``ECO_SETUP_MOVES``), and gives a buffer to every input port that reaches
anything but buffers and delay cells. A first attempt held every net to
0.9 ns of slew with ``set_max_transition``, and electrical repair then
stopped on ODB-1200 (a load pin not on its net), so that limit was dropped.

.. code-block:: text

   [INFO FLW-0815] ECO round 3
   worst slack max 0.25
   worst slack min 0.06
   SIGNOFF PASS ce_antenna: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - R05d
     - R08
   * - Setup slack, slow corner
     - -0.037 ns, 2 endpoints
     - +0.032 ns
   * - Hold slack, fast corner
     - +0.076 ns
     - +0.072 ns
   * - Slew limit misses
     - 2 pins (one net)
     - none
   * - Ports without a buffer
     - 1
     - none
   * - Cell area
     - 229,797 um2
     - 229,910 um2
   * - Power, sustained workload
     - 14.99 mW
     - 14.99 mW
   * - Static IR drop
     - 0.12%
     - 0.12%
   * - Clock latency, skew, slew
     - 2.10 ns, 0.71 ns, 117 ps
     - 2.09 ns, 0.69 ns, 115 ps
   * - Mutants caught (all, control)
     - 26 of 30, 17 of 20
     - 26 of 30, 17 of 20

Open
----

The setup margin at sign-off is 32 ps, which the ECO saw as 250 ps, since
its extraction uses the nominal rules. The third round's own new buffers
are routed without a further extraction, as in R05d, so a net it creates
can still miss a limit that only sign-off sees.
