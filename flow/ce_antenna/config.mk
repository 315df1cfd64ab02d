export DESIGN_NAME = ce_antenna
export PLATFORM = ihp-sg13g2
include $(BUILD)/ihp/setup.mk
FLOW = $(PROJECT)/flow
include $(FLOW)/outline.mk

# libraries: slow for mapping, slow and fast for repair, SRAM views in both
export ADDITIONAL_LEFS = $(filter %2P_256x32_c2_bm_bist.lef,$(IHP_SRAM_LEFS))
export ADDITIONAL_GDS = $(filter %2P_256x32_c2_bm_bist.gds,$(IHP_SRAM_GDS))
export ADDITIONAL_SLOW_LIBS = $(filter %2P_256x32_c2_bm_bist_slow_1p08V_125C.lib,$(IHP_SRAM_SLOW_LIBS))
export ADDITIONAL_FAST_LIBS = $(filter %2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib,$(IHP_SRAM_FAST_LIBS))
export ADDITIONAL_TYP_LIBS = $(filter %2P_256x32_c2_bm_bist_typ_1p20V_25C.lib,$(IHP_SRAM_TYP_LIBS))
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)
export LIB_FILES = $(SLOW_LIB_FILES)
export CORNERS = slow fast

# constraints: the functional mode, with the test pins left free
export SDC_FILE = $(PROJECT)/constraints/ce_antenna.func.sdc
export CE_SDC = $(SDC_FILE)
export CE_FLOW_TEST_FREE = 1

# synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export OPENROAD_HIERARCHICAL = 0
# ABC's area script gives faster logic on this kit than its speed script
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 7142
export SYNTH_CANONICALIZE_TCL = $(FLOW)/ce_antenna/keep_registers.tcl

# floorplan: core from the synthesized area, macro column, pins, scan flops
export PRE_FLOORPLAN_TCL = $(FLOW)/ce_antenna/size.tcl
export CORE_MARGIN_UM = 10
export CORE_UTILIZATION_TARGET = 0.53
# A partition 2.3 times as wide as it is high gives the top about 1.6:1
# with 30 um channels (doc/plan.rst, Sizes and margins).
export PARTITION_ASPECT = 2.3
export REMOVE_ABC_BUFFERS = 1
export POST_FLOORPLAN_TCL = $(FLOW)/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(FLOW)/ce_antenna/floorplan.tcl
export MACRO_I0 = *u_ram_i0*
export MACRO_W = *u_ram_w*
export MACRO_I1 = *u_ram_i1*
export MACRO_KEEPOUT_UM = 10
export MAKE_TRACKS = $(FLOW)/make_tracks.tcl
export TAPCELL_TCL = $(FLOW)/cut_rows.tcl
export PDN_TCL = $(FLOW)/ce_antenna/pdn.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW)/scan_stitch.tcl
export SCAN_PLAN = core_clk {0 1 2 3}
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

# routing. The macro column leaves a 10 um lane on the west edge and a
# 82 um channel between I1 and W, where Metal2 and Metal3 are the only
# free layers, so less of them is held back than at the top.
# The flow reads these at the floorplan and keeps them in the database, so
# global routing reads them again.
export FASTROUTE_TCL = $(FLOW)/fastroute.tcl
export PRE_GLOBAL_ROUTE_TCL = $(FLOW)/pre_global_route.tcl
export ROUTING_ADJUSTMENTS = Metal2 0.4 Metal3 0.3 Metal4 0.15 Metal5 0.15
export SKIP_REPORT_METRICS = 1
export POST_DETAIL_ROUTE_TCL = $(FLOW)/eco.tcl
# The third round repairs what the second one's new buffers left (R05d).
export ECO_ROUNDS = 3
# The last setup path of R05d is a small gate on a long wire, which only a
# buffer mends. A holding of every net to 0.9 ns of slew crashed repair
# (ODB-1200), so the ECO may buffer here instead.
export ECO_SETUP_MOVES = unbuffer,sizeup,swap,buffer,clone,split
# The ECO's nominal extraction read R09's missing path at +0.21 ns, where
# sign-off read -0.062 ns, so a margin of 0.2 ns never repaired it. At
# 0.35 ns sign-off read +0.135 ns (R10p).
export ECO_SETUP_MARGIN = 0.35
export ECO_FINAL_REPAIR = 1
# The repairs read the slow corner at sign-off's maximum capacitance, since
# on the nominal extraction R14p kept u_fft/read_address[3] at 302.2 fF
# against the limit of 300 fF.
export ECO_SLOW_CAPACITANCE = 1.12

# finishing
export USE_FILL = 1
export PRE_DENSITY_FILL_TCL = $(FLOW)/ce_antenna/fill_layers.tcl
