R06 Top clock tree and global route
===================================

The top was taken from synthesis through the clock tree with the routed
partition's views, and global routing was attempted. It did not route.

Placement
---------

R03d had left the north-east estimator lane spread over 700 um of the strip
and into the channels. A placement region under the central channel now
holds the estimator's cells during global placement and is removed before
repair (``flow/shuksan_ce/floorplan.tcl``, ``release_region.tcl``). The first
region was 800 um wide. Global placement kept every other cell out of it
although it is inclusive, so it stood half empty while the strip on either
side packed solid, and global routing then overflowed by 40,189 in the
strip's west part. At 480 um, about 70% full with the estimator alone, the
strip fills evenly (``runs/shuksan_ce_cts.png``). The lanes' leading-one
search is now a one-hot word in two levels, proved equal to the former
priority chain and shifter.

.. code-block:: text

   [INFO FLW-0804] top cells 634184 um2, strip 514.08 um, core 2691.36 x 1905.12 um, die 2711.52 x 1927.80 um
   check_place: shuksan_ce func wns -0.810 tns -128.551
   u_regs.u_jump.remainder1[13]$_SDFFE_PP0P_/D (sg13g2_sdfrbpq_1)    6.57    7.38   -0.81 (VIOLATED)

Clock tree
----------

The tree has clusters of at most 8 sinks within 30 um, and it counts the
partition views' insertion delay, so the partitions' clock pins are reached
about 2 ns ahead of the top's registers. The two coefficient tables take
their clock from their branch's first buffer. Timing repair on the built
tree reached -0.499 ns. The flow then removed 17 rebuffer cells that stood
in chains, which in R05 had cost the partition 1.9 ns on one path, and
repaired by sizing alone; here that left -0.681 ns, so the removal rule is
too coarse for the top. Hold was repaired to the 0.08 ns margin with 727
buffers.

.. code-block:: text

       final |      18 |     358 |      109 |      0 |    27 |    +0.1% |   -0.499 |       -1.8 |      -51.3 |    225 | u_regs.u_jump.remainder2[10]$_SDFFE_PP0P_/D
   [INFO FLW-0810] removing 17 chained rebuffer cells
       final |       2 |      18 |      109 |      0 |     6 |    +0.0% |   -0.681 |       -2.2 |      -66.3 |    187 | u_regs.u_jump.remainder2[10]$_SDFFE_PP0P_/D

The failing endpoints at the tree fall into three groups: register writes
from the ring node's access registers at the west end to the register file
and the Gold jump, whose start enables 62 remainder flops (77 endpoints
into the jump and 146 into other registers), ``est_ready`` into the output buffer's skid and data registers
(128), and the interpolator's selected stream into its lanes (39).

Global route
------------

With 0.4 of Metal2, 0.2 of Metal3 and 0.1 above held back, the overflow
stayed between 12,000 and 18,000 over the extra iterations (14,885 after 5,
12,252 after 10, 17,705 after 15), and the run was stopped. The overflow is
over the partitions and in the channels, not in the strip:

.. code-block:: text

   (0, 600, 'V') 774        (1400, 1200, 'H') 676     (1000, 1200, 'H') 648
   nets in the overflowing cells: near_sym_gold_x 4442, rd_data 3159,
   ant_cir_data 1725, ant_rd_data 1614, near_cfg_window_post 822

These are the partition buses. Every partition pin is on the partition's
south edge, and the abstract blocks Metal1 to Metal5 over the whole
partition, so the north partitions' buses can leave their pins only into
the 30 um channel and cross the south partitions on TopMetal1, which runs
north to south only. The channel cannot hold the horizontal runs and via
stacks that this needs. A partition routed on Metal2 to Metal4 alone, which
would have freed Metal5 over it, overflowed by 3,641 in its own global route
(R05), so that way is closed at the present partition size.

Open
----

The top is not routed, so its GDS, sign-off, power, IR drop, DRC and LVS
were not run. The next floorplan must give the partition buses routing
room, for example with partition pins spread along the edge that faces the
central channel or with a partition abstract that frees part of Metal5. The
three timing groups above need RTL pipelining or placement at the ring node
and the output buffer.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - WNS (ns)
     - TNS (ns)
     - Overflow
   * - R03d
     - placement
     - -3.06
     - -21.53
     - not run
   * - R06a, 800 um region
     - global route
     - -0.615 at the tree
     -
     - 40,189 after 20 iterations
   * - R06b, 480 um region
     - placement
     - -0.810
     - -128.55
     -
   * - R06b
     - clock tree
     - -0.681
     - -2.2
     - 12,252 to 17,705
