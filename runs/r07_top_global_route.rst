R07 Top global route
====================

R06 left the top with a global-route overflow of 12,252 or more on the
north partitions' buses. R07 found the cause in the router's view of the
partition, then moved the top's cells out of the channels and widened the
horizontal channel, until global routing ended with no overflow and the
clock tree met setup.

TopMetal1 over the partitions
-----------------------------

The plan routes the north partitions' buses down over the south partitions
on TopMetal1, between the partition's own straps. The global router saw no
TopMetal1 there. Its resources for the layer were the same with and without
the abstract's TopMetal1 obstructions, and without the abstract's full
Metal5 obstruction they tripled, so the router takes a block's Metal5
obstruction to close the layer above as well. It then put the buses on the
blocked Metal2 and Metal4, where TopMetal1 carried 3% of the demand.

The top now reads an abstract without the Metal5 obstruction
(``ce_antenna.routing.lef``) and blocks Metal5 over each partition with an
obstruction of its own, which the router treats as Metal5 alone. The
hand-off keeps the full abstract. TopMetal1 has three tracks in a 7.2 um
routing cell, so the top holds none of them back.

.. code-block:: text

   abstract as written     TopMetal1  Vertical   87941  57845  34.22%
   Metal5 as obstruction   TopMetal1  Vertical  253897 253897   0.00%

Channels
--------

Global placement then put the north partitions' near-partition registers in
the 30 um channels, which drew their buses along the channels and over the
partitions, where no horizontal layer is free (999 overflow after 30
iterations, R07a). Soft blockages over the channels kept them out, but
global placement counted the blockages as fixed cells inside the
estimator's region and stopped (GPL-0301), and the 620 um region that let
it pass scattered the interpolator's coefficient registers to the strip's
west end, with -3.52 ns at a cloned clock gate after the tree (R07b). The
top instead removes every row beside the partitions (R07c), once the grid is
built. Removed before it, the channels had no straps and the TopMetal2
straps over the north partitions stood apart from the strip's grid
(PSM-0069) in R07c to R07e, whose placements were not checked.

The last overflow lay beside ``u_ant0``, where the test pins had only the
10 um margin to leave by, in the gap between the upper coefficient table and
``u_ant3``, and where the north buses spread along the horizontal channel
to free TopMetal1 tracks. The test pins moved to the strip's west edge, the
gap grew from 20 to 30 um and the horizontal channel from 30 to 60 um.

.. code-block:: text

   R07e  Metal5   433514  169075  39.00%   0 /  0 /  0
         Total   1662914  577496  34.73%   0 /  0 /  0
   R07e  final |  0 |  67 |  25 |  0 |  14 | +0.0% |  0.001 |  0.0 |  0.0 |  0 | u_interp/g_lane\[0\]...

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - WNS after the tree (ns)
     - Overflow
   * - R06b
     - as in R06
     - -0.681
     - 12,252 to 17,705
   * - R07a
     - Metal5 obstruction at the top, no TopMetal1 held back
     - -0.491
     - 999
   * - R07b
     - soft blockages over the channels, 620 um region
     - -3.517
     - 46
   * - R07c
     - no rows beside the partitions, 480 um region
     - -0.004
     - 23
   * - R07d
     - test pins in the strip, 30 um gap, partition views of R08
     - -0.376 (``scan_out[10]``)
     - 508
   * - R07e
     - 60 um horizontal channel, top scan budget 30% in ``func``
     - +0.001
     - 0

Hold was met after the tree in every run, with 877 to 1,186 cells resized.

Detailed routing
----------------

The incremental routes that follow the global-route stage's own repairs,
and its antenna repair, have no iterations and stopped on a few
overflowing cells (GRT-0232), with or without ``-allow_congestion``. The top
skips those repairs, runs antenna repair after detailed routing with
overflow left to the detailed router, and has no routed ECO round, since a
round routes the whole top again.

In R07k the first route left two cells over capacity, at pins of
``u_ant3`` where the cell just inside the partition's edge has no
horizontal track, and the incremental route after power recovery stopped
on them (GRT-0116). A hook of the top's now gives every incremental route
``-allow_congestion``, so that those two cells go to the detailed router as
well.

The detailed route of R07l fell from 28,443 violations to 635 in eleven
iterations and then stalled. Every violation lay over the upper
coefficient table. 356 cells stood in the 30 um gap between that table and
``u_ant3`` (192 of the top's own, 118 of the interpolator and 45 of the
coefficient bank), and their nets crossed the table to logic south of it,
on Metal4 between the macro's supply pins and on TopMetal1, whose 1.64 um
wires fill two of the three tracks that the router counts in a cell.

.. code-block:: text

   R07l  [INFO DRT-0199]   Number of violations = 28443.    (iteration 0)
         [INFO DRT-0199]   Number of violations = 635.      (iteration 10)
         434 Short, 310 Metal Spacing, 21 cut; Metal4 375, TopMetal1 258, Metal5 98
         Metal4 shorts against VDD and VSS: x 2,000 to 2,700 um, y 374 to 493 um

Counting two TopMetal1 tracks over the tables (R07n) raised the global
route's overflow to 394, so the demand over the table was real. The rows
over the table in that gap now go after global placement, and detailed
placement moves the 356 cells west and south of the table. Removing those
rows before global placement (R07m) placed at -1.10 ns, but two placements
from one floorplan, one with and one without the cut after global
placement (R07o, seven threads), both came to -1.04 ns at
``u_interp/rounded[61]``, with the interpolator's lanes spread over 600 um
of the strip either way. The cut is therefore not the cause of that
spread.

Open
----

The placed timing of R07e was read at the partition scan budget of half the
period, which the synthesis-time copy of the SDC still held (-0.293 ns at
``scan_out[10]``). The runs after R07i read the 30% budget, and their
placements differ from R07i's. The top's own cells are placed but the
channels hold no repeaters, so the north buses are driven across the south
partitions by single buffers. The antenna rule on nets that cross a
partition edge is checked only by ``tests/antenna/strict.sh``, since the
abstract carries no antenna values.
