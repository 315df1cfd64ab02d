export DESIGN_NAME = shuksan_ce
export PLATFORM = ihp-sg13g2
include $(BUILD)/ihp/setup.mk
FLOW = $(PROJECT)/flow
include $(FLOW)/outline.mk
PARTITION = $(BUILD)/ce_antenna/views

# libraries: both SRAMs, since the RTL names both, and the placed
# partition's views
export ADDITIONAL_LEFS = $(IHP_SRAM_LEFS) $(PARTITION)/ce_antenna.routing.lef
export ADDITIONAL_GDS = $(IHP_SRAM_GDS) $(BUILD)/ce_antenna/results/6_final.gds
export ADDITIONAL_SLOW_LIBS = $(IHP_SRAM_SLOW_LIBS) $(PARTITION)/ce_antenna_slow.lib
export ADDITIONAL_FAST_LIBS = $(IHP_SRAM_FAST_LIBS) $(PARTITION)/ce_antenna_fast.lib
export ADDITIONAL_TYP_LIBS = $(IHP_SRAM_TYP_LIBS) $(PARTITION)/ce_antenna_typ.lib
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)
export LIB_FILES = $(SLOW_LIB_FILES)
export CORNERS = slow fast

# constraints: the functional mode, with the test pins left free
export SDC_FILE = $(PROJECT)/constraints/shuksan_ce.func.sdc
export CE_SDC = $(SDC_FILE)
export CE_FLOW_TEST_FREE = 1

# synthesis, with the partition as a black box from its Liberty view
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
# Modules under this cost are flattened into their parent. The
# interpolator's tap-pair products then see their constant inputs, which
# takes the top from 78,870 to 50,395 cells at four taps.
export SYNTH_MINIMUM_KEEP_SIZE = 20000
export OPENROAD_HIERARCHICAL = 0
# ABC's area script gives faster logic on this kit than its speed script
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 7142
export SYNTH_CANONICALIZE_TCL = $(FLOW)/shuksan_ce/keep_registers.tcl

# floorplan: die from the partitions, channels and the south strip
export PRE_FLOORPLAN_TCL = $(FLOW)/shuksan_ce/size.tcl
export CORE_MARGIN_UM = 10
# the plan's strip for the top's measured cells (Sizes and margins)
export STRIP_UM = 574.9
# The strip's rows were 69% full at global placement when it was sized at
# 53%, since scan flops, the tables' keep-outs and the cut rows take room
# that the count at synthesis leaves out. The band between the coefficient
# tables then filled to 92-105% after the tree, and every repair there moved
# cells 300 to 480 um away (R10). At 45% the rows start near 60%.
export STRIP_UTILIZATION = 0.45
export REMOVE_ABC_BUFFERS = 1
export POST_FLOORPLAN_TCL = $(FLOW)/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(FLOW)/shuksan_ce/floorplan.tcl
export MACRO_TABLE0 = *coef*0*u_macro
export MACRO_TABLE1 = *coef*1*u_macro
export MACRO_KEEPOUT_UM = 5
export ESTIMATOR_PATTERN = u_dse/*
# about 62% of the region for the estimator's 168,000 um2 of cells (R12)
export ESTIMATOR_REGION_UM = 480
export MAKE_TRACKS = $(FLOW)/shuksan_ce/make_tracks.tcl
export TAPCELL_TCL = $(FLOW)/cut_rows.tcl
export PDN_TCL = $(FLOW)/shuksan_ce/pdn.tcl
export POST_PDN_TCL = $(FLOW)/shuksan_ce/pdn_done.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1

# placement
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW)/scan_stitch.tcl
# The resize stage first gives drivers of partition inputs over 500 um away
# a stronger master (pre_resize.tcl).
export PRE_RESIZE_TCL = $(FLOW)/shuksan_ce/pre_resize.tcl
export PARTITION_INPUT_REACH_UM = 500
export SCAN_PLAN = core_clk {16 17 18 19 20 21 22} ring_clk {23}
export SCAN_SYNC_PATTERN = *sync*
export POST_DETAIL_PLACE_TCL = $(FLOW)/place_repair.tcl
export HOLD_SLACK_MARGIN = 0.08
# Repair before routing leaves room for the extracted parasitics.
export CAP_MARGIN = 20
export SLEW_MARGIN = 20

# clock tree: the kit's fanout limit of 8 binds the leaves too. Timing
# repair waits for the constraints to be read again on the built tree.
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 30
export CTS_BUF_DISTANCE = 100
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW)/post_cts.tcl
export EARLY_CLOCK_MACROS = RM_IHPSG13_*
export EARLY_CLOCK_BUFFER = sg13g2_buf_8
export CLOCK_SINK_REACH_UM = 150
# Setup repair on the built tree stops once three quarters of the failing
# endpoints are repaired; the rest waits for the routed ECO.
export TNS_END_PERCENT = 75
# The interpolator's and coefficient bank's cells fill the strip between
# the tables, and the repairs on the tree left 17 of them without a site
# within the default 500 sites and 100 rows (DPL-0036, R09).
export POST_CTS_PLACEMENT_ARGS = -max_displacement {1500 300}

# routing
# The flow reads these at the floorplan and keeps them in the database, so
# global routing reads them again.
export FASTROUTE_TCL = $(FLOW)/fastroute.tcl
export PRE_GLOBAL_ROUTE_TCL = $(FLOW)/shuksan_ce/pre_global_route.tcl
# TopMetal1 has two tracks to a global-routing cell (make_tracks.tcl), so
# any share held back costs a whole track, and the north partitions' buses
# need both over the south partitions.
export ROUTING_ADJUSTMENTS = Metal2 0.4 Metal3 0.2 Metal4 0.1 Metal5 0.1 TopMetal1 0
# shares of the crowded layers for the global and detailed routers (pre_global_route.tcl)
export GLOBAL_ROUTE_ADJUSTMENTS = Metal2 0.65 Metal3 0.3
export SKIP_REPORT_METRICS = 1
# The stage repairs on global-route parasitics, in two rounds, since the
# tree's repair sized for estimated wires and the routed top without these
# repairs missed setup by 2.977 ns (R09). Its incremental routes leave
# overflow to the detailed router (pre_global_route.tcl).
export SKIP_INCREMENTAL_REPAIR = 0
export POST_GLOBAL_ROUTE_TCL = $(FLOW)/shuksan_ce/post_global_route.tcl
export CLOCK_DRIVER_SPAN_UM = 1000
export CLOCK_DRIVER_CELL = sg13g2_buf_16
# The first route leaves two overflowing cells at partition pins (R07k),
# which the detailed router takes (see pre_global_route.tcl).
export GLOBAL_ROUTE_ARGS = -congestion_iterations 50 -congestion_report_iter_step 10 -verbose -allow_congestion
export ECO_GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -verbose
# Antenna repair reroutes incrementally too, and stopped the same way
# after the global route. It runs after detailed routing instead, with the
# router told to leave overflow to the detailed router.
export SKIP_ANTENNA_REPAIR = 1
export PRE_DETAIL_ROUTE_TCL = $(FLOW)/shuksan_ce/allow_congestion.tcl
# Each of R09's four detailed routes stalled at 18 to 36 violations from
# about its 20th iteration on, and the rest took over half of its time.
# The routed ECO routes the nets that are left again.
export DETAILED_ROUTE_END_ITERATION = 20
export POST_DETAIL_ROUTE_TCL = $(FLOW)/eco.tcl
# No full ECO round at the top, since a round routes the whole top again.
# The routed repair of setup, hold, slew and capacitance changes only the
# cells that it adds or resizes and routes only their nets again. R11 ended
# with 93 slew and 27 capacitance misses and no routed repair.
export ECO_ROUNDS = 0
export ECO_FINAL_REPAIR = 1
export ECO_FINAL_TIMING = 1
# Buffer removal, cloning and load splitting need a net's global route,
# which the routed database no longer holds for every net, and they
# stopped the routed repair with RSZ-0074 in trials on R13's routed
# database. The routed repair sizes and swaps, and then puts repeaters on
# failing paths (eco.tcl).
export ECO_SETUP_MOVES = sizeup,swap
export ECO_REPEATER_SLEW = 0.5
# R16b's repair left the window clock gate's enable at +0.38 ns, and its
# full route put 34 fF more on a 300 um net driven by an sg13g2_nand4_1
# on that path, which ended at -0.111 ns. The route moves near-critical
# paths by up to half a nanosecond, so the repair counts them from 0.4 ns.
export ECO_SETUP_MARGIN = 0.4
# the slow corner's maximum capacitance, as sign-off reads it (eco.tcl)
export ECO_SLOW_CAPACITANCE = 1.12
export ECO_HOLD_MARGIN = 0.05
# hold cells on paths within the setup margin, as far as hold allows
# (eco.tcl)
export ECO_HOLD_CELL_RELEASE = 1
# Sign-off holds fanout to 8 without the diodes, and up to four diodes on a
# net of eight loads are left unsplit (eco.tcl).
export ECO_FANOUT_LIMIT = 12
# The route stage ends after its first route. The routed repair then runs
# in stages of its own on the routed database read back from disk (make
# final, ROUTED_REPAIR_STAGES), since the full routes of R17's two passes
# in the route stage's own session ended with 8 and 32 violations. Each
# pass routes every net again, since R15's reroute of the changed nets
# alone did not converge.
export ECO_FINAL_PASSES = 0
export ECO_FINAL_FULL_ROUTE = 1
# The routed repair adds the antenna diodes before its full route, so the
# stage's own repair and its two routes are skipped.
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
# The routed repair's stage moves the channel's TopMetal2 strap off the
# wide strap beside it, in a database built before the floorplan did so,
# and gives the partitions' scan inputs strong drivers.
export ECO_PRE_TCL = $(FLOW)/shuksan_ce/channel_strap.tcl $(FLOW)/shuksan_ce/scan_in_drivers.tcl

# finishing
# No metal fill at the top. The stock fill reads the partitions through
# the routing abstract, which leaves their Metal5 open, and put 45,343
# Metal5 fill shapes inside u_ant0 alone, onto the partition's own wiring
# (sign-off LVS, R09). Fill of the top's own area is left to the chip's
# assembly, whose fill sees the whole GDS.
export USE_FILL = 0
