R10 Top repairs after global routing
====================================

R09's routed top missed setup by 2.977 ns, with 98 slew and 39 capacitance
misses, because the top skips the global-route stage's repairs and has no
routed ECO round. R10 ran that stage again from R09's clock tree database,
with the repairs turned on, to see whether they close the gap before
detailed routing. They do not, and the trials found the reason in the
placement. None of R10's changes is in the flow, and both levels in the
repository are still built as in R09. A trial on the partition's ECO
margin is recorded at the end.

Legalization out of the table band
----------------------------------

With the repairs on, the stage's first legalization stopped on seven cells
beside the lower coefficient table (DPL-0036), as the one after the tree did
in R09. At the displacement that the tree stage allows
(``POST_CTS_PLACEMENT_ARGS``), the legalization after the slew and
capacitance repair moved cells by up to 375 um, and the one after timing
repair by up to 439 um.

.. code-block:: text

   R10b  [INFO RSZ-0038] Inserted 43 buffers in 55 nets.
         max displacement          374.5 u
         final |  6 | 227 | 0 | 0 | 88 | +0.0% | -0.753 | -5.0 | -1.0 | 8 | u_interp/selected\[57\]...
         max displacement          438.9 u
         worst slack max -4.158      tns max -170.7

The repair itself took setup from -5.767 to -0.753 ns on global-route
parasitics by sizing alone. The legalization after it then undid the
result. In R10c, 394 cells moved by more than 100 um, and all of them
came from the east end of the band between the two coefficient tables, x 2,400 to
2,800 um and y 100 to 400 um. A count of cell area against row area in
40 um bins of R09's tree database puts that end of the band at 92% to
105% of its rows, against 60% to 80% in the rest of the strip. The tables'
read registers, the interpolator's 512 coefficient registers and the
coefficient bank's logic sit there. With no free site nearby, every cell
that a repair adds or enlarges there pushes a neighbour 300 to 480 um
west, where its nets are no longer repaired.

.. code-block:: text

   R10c worst path, global-route parasitics       load      slew     delay
     u_interp/coefficient[371]$_DFF_P_/Q           0.811 pF  1.553 ns  0.973 ns
     u_interp/_33702_/Y (sg13g2_nand2_1)           0.304 pF  3.914 ns  8.446 ns
   u_interp/_33702_ moved 459 um, from (2,685, 279) to (2,312, 192) um

Trials
------

Each trial started from R09's ``4_cts.odb`` and ran the global-route stage
alone, seven or eight threads.

.. list-table::
   :header-rows: 1
   :widths: 8 40 18 17 17

   * - Run
     - Change
     - Largest move
     - WNS, TNS (ns)
     - Slew, capacitance
   * - R10a
     - repairs on
     - DPL-0036
     -
     -
   * - R10b
     - legalization at the tree stage's displacement, buf_16 on the 31
       clock nets longer than 1,000 um
     - 438.9 um
     - -4.158, -170.7
     - 74, 21
   * - R10c
     - a second round of the stage's repairs
     - 459.5 um
     - -4.913, -56.1
     - 31, 7
   * - R10e
     - one site of padding on all 11,049 cells in bins over 90%, before
       the repairs
     - 543.6 um
     - stopped
     - stopped
   * - R10f
     - padding on one cell in four in bins over 95%
     - 463.4 um
     - stopped
     - stopped
   * - R10g
     - the 1,554 cells with the most slack moved out of bins over 95%
     - 182.8 um
     - stopped
     - stopped

Spreading the band before the repairs cost wire length (9% in R10e, 2% in
R10f, 6% in R10g). In R10e and R10g the first global route then needed a
second set of 50 extra iterations, and in R10f the repairs still moved
cells by over 400 um. The three trials were stopped there.

R10c's last incremental route left 1,662 routing cells over capacity, nearly
all in the band. Its detailed route, eight threads, had 11,767
violations after five iterations and about 95 minutes, where R09's had 775
after four, and was stopped.

Cause and next step
-------------------

The band is full because placement packs the table-side logic against the
tables' pins, and because the 356 cells of the gap above the upper table
move into the strip once its rows are cut (R07). The repairs need free
room there, which only a new placement can give: a partial placement
blockage or a lower density over the band, or a wider band. That means
placing the top again, and was not done in R10.

Partition setup margin
----------------------

R09's partition missed setup by 0.062 ns at sign-off, while its routed ECO
read the same path at +0.22 ns before the first round and +0.21 ns after
the third, above the ECO's setup margin of 0.2 ns, so no round repaired
it. The ECO's worst slack, on its nominal extraction, stood 0.27 ns above
sign-off's. The margin is now a setting of each block
(``ECO_SETUP_MARGIN``), still 0.2 ns in both. R10p routed the partition
again from R09's global route, seven threads, with a margin of 0.35 ns.

.. code-block:: text

   R10p  ECO rounds 1 to 3: worst slack max 0.22, 0.26, 0.30
         PASS  slack        57 of 57 items passed
         FAIL  electrical   slew/func/slow_1p08V_125C: 2 pins over;
               worst u_fft/write_data[18]$_DFF_P_/D 2.539 ns (at most 2.507)
         figures: setup_slack_ns=0.13501 hold_slack_ns=0.060249

.. list-table::
   :header-rows: 1

   * - Figure
     - R09, margin 0.2 ns
     - R10p, margin 0.35 ns
     - R10q, margin 0.35 ns, four rounds
   * - Setup slack, slow corner
     - -0.062 ns, 3 endpoints
     - +0.135 ns
     - +0.047 ns
   * - Hold slack, fast corner
     - +0.038 ns
     - +0.060 ns
     - +0.060 ns
   * - Slew, slow corner
     - met
     - 2 pins over by 0.032 ns
     - met
   * - Capacitance, slow corner
     - met
     - met
     - ``output2043/X`` at 301.3 fF against 300

R10q ran the ECO a fourth round, eight threads, and traded the slew misses
for one capacitance miss on an output port's buffer. R10p and R10q ran
sign-off's slack, electrical and clocks checks only. The larger
margin is not in the flow, since a new partition changes the views and the
GDS that R09's top was built on, and the top is not rebuilt in R10.

Unchecked
---------

The top's trials have no routed, extracted or sign-off figure. Their
figures are the global-route stage's own estimate, which read R09's tree
at -5.767 ns where sign-off read the routed top at -2.977 ns. R10p and
R10q ran none of sign-off's other checks, nor the project's own scripts.
