PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD := $(PROJECT)/build
BLOCK ?= ce_antenna
NUM_CORES ?= 8
FLOW_HOME ?= /opt/orfs/flow
export TMPDIR = /tmp

# sources: the package first, then every unit and the IHP wrappers
RTL_FILES ?= $(PROJECT)/rtl/ce_pkg.sv \
	$(filter-out $(PROJECT)/rtl/ce_pkg.sv,$(wildcard $(PROJECT)/rtl/*.sv)) \
	$(wildcard $(PROJECT)/rtl/ihp/*.sv)

# one ORFS run per block, with its products under build/BLOCK
WORK = $(BUILD)/$(BLOCK)
RESULTS = $(WORK)/results
ORFS = $(MAKE) --no-print-directory -C $(WORK) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(PROJECT)/flow/$(BLOCK)/config.mk \
	FLOW_HOME=$(FLOW_HOME) WORK_HOME=$(WORK) NUM_CORES=$(NUM_CORES) \
	RESULTS_DIR=$(RESULTS) LOG_DIR=$(WORK)/logs REPORTS_DIR=$(WORK)/reports \
	OBJECTS_DIR=$(WORK)/objects PROJECT=$(PROJECT) BUILD=$(BUILD) \
	VERILOG_FILES="$(RTL_FILES)"
OPENROAD = openroad -exit -no_init -threads $(NUM_CORES)
PYTHON_EXE ?= python3
PARTITION_VIEWS = $(BUILD)/ce_antenna/views
MODES = func shift capture

# slow-corner views for the checks on each placed level
SLOW_LIBS_ce_antenna = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(BUILD)/ihp/sram/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
SLOW_LIBS_shuksan_ce = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(BUILD)/ihp/sram/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib \
	$(PARTITION_VIEWS)/ce_antenna_slow.lib

.PHONY: setup synth floorplan place cts route final eco drc-patch abstract floorplan-check early pictures power-sources sky130 signoff own-checks layout-checks timing-checks table-resets antenna-strict seam-drc handoff clean-block ci

setup: $(BUILD)/ihp/setup.mk

$(BUILD)/ihp/setup.mk: $(PROJECT)/flow/ihp/setup.tcl
	tclsh $< $(BUILD)/ihp

synth: setup $(if $(filter shuksan_ce,$(BLOCK)),abstract)
	mkdir -p $(WORK)
	$(ORFS) synth

floorplan: synth
	$(ORFS) floorplan

# through global and detailed placement, then the block's own checks
place: floorplan
	$(ORFS) place
	for mode in $(MODES); do \
		cd $(WORK) && BLOCK=$(BLOCK) MODE=$$mode PROJECT=$(PROJECT) RESULTS=$(RESULTS) \
			REPORTS=$(WORK)/reports FLOW_HOME=$(FLOW_HOME) SLOW_LIBS="$(SLOW_LIBS_$(BLOCK))" \
			$(OPENROAD) $(PROJECT)/flow/check_place.tcl > $(WORK)/logs/check_place.$$mode.log 2>&1; \
		grep '^check_place:' $(WORK)/logs/check_place.$$mode.log; \
		grep -q '^check_place: pass' $(WORK)/logs/check_place.$$mode.log || exit 1; \
	done
	ln -sf results/3_place.odb $(WORK)/placed.odb

# clock tree, routing and the GDS
cts: place
	$(ORFS) cts

route: cts
	$(ORFS) route

# The top's routed repair runs as stages of one pass each on the routed
# database read back from disk. Run in the route stage's own session, the
# full routes of R17's two passes ended with 8 and 32 violations, where
# the nine full routes of R16 to R16f, each from disk, ended with none.
# Rounds of notch patches follow at the places that the router's last
# route left marked, until a round finds nothing. The marker keeps a later
# make from repairing the same route again.
ROUTED_REPAIR_STAGES = $(if $(filter shuksan_ce,$(BLOCK)),2,0)
PATCH_ROUNDS = 4
REPAIRED = $(RESULTS)/5_4_repaired

final: route
	if [ $(ROUTED_REPAIR_STAGES) -gt 0 ] && ! [ $(REPAIRED) -nt $(RESULTS)/5_2_route.odb ]; then \
		for stage in $$(seq $(ROUTED_REPAIR_STAGES)); do \
			$(ORFS) run RUN_SCRIPT=$(PROJECT)/flow/eco_stage.tcl RUN_LOG_NAME_STEM=5_4_eco_$$stage ECO_STAGE_PASSES=1 || exit 1; \
		done; \
		for round in $$(seq $(PATCH_ROUNDS)); do \
			$(ORFS) run RUN_SCRIPT=$(PROJECT)/flow/route_patch.tcl RUN_LOG_NAME_STEM=5_5_route_patch_$$round || exit 1; \
			grep -q "FLW-0873]" $(WORK)/logs/5_5_route_patch_$$round.log || { echo "notch patch round $$round did not finish"; exit 1; }; \
			grep -q "FLW-0873] 0 patches" $(WORK)/logs/5_5_route_patch_$$round.log && break; \
			[ $$round -lt $(PATCH_ROUNDS) ] || { echo "notch patches still found after $(PATCH_ROUNDS) rounds"; exit 1; }; \
		done; \
		touch $(REPAIRED); \
	fi
	$(ORFS) finish
	ln -sf results/6_final.odb $(WORK)/final.odb

# patches on the routed level for the markers of a sign-off DRC report
# (DRC_MARKERS, a .lyrdb file), and the finish on the patched route
drc-patch:
	test -f "$(DRC_MARKERS)" || { echo "DRC_MARKERS names no report"; exit 1; }
	$(ORFS) run RUN_SCRIPT=$(PROJECT)/flow/drc_patch.tcl RUN_LOG_NAME_STEM=5_5_patch DRC_MARKERS=$(abspath $(DRC_MARKERS))
	touch $(REPAIRED)
	$(ORFS) finish
	ln -sf results/6_final.odb $(WORK)/final.odb

# the routed repair again on the routed level, as a stage of its own, and
# the finish on its result
ECO_STAGE_PASSES ?= 1
eco:
	test -f $(RESULTS)/5_2_route.odb || { echo "$(BLOCK) is not routed"; exit 1; }
	$(ORFS) run RUN_SCRIPT=$(PROJECT)/flow/eco_stage.tcl RUN_LOG_NAME_STEM=5_4_eco ECO_STAGE_PASSES=$(ECO_STAGE_PASSES)
	touch $(REPAIRED)
	$(ORFS) finish
	ln -sf results/6_final.odb $(WORK)/final.odb

# partition views for the top: abstract LEF and one Liberty per corner,
# each corner in a session of its own
abstract: $(PARTITION_VIEWS)/ce_antenna.lef

VIEW_SOURCE ?= final
VIEW_STAGE = $(if $(filter place,$(VIEW_SOURCE)),3_place,6_final)

$(PARTITION_VIEWS)/ce_antenna.lef: $(BUILD)/ce_antenna/results/$(VIEW_STAGE).odb
	mkdir -p $(PARTITION_VIEWS)
	for corner in slow fast typ; do \
		cd $(BUILD)/ce_antenna && CORNER=$$corner VIEW_SOURCE=$(VIEW_SOURCE) PROJECT=$(PROJECT) BUILD=$(BUILD) \
			$(OPENROAD) $(PROJECT)/flow/ce_antenna/views.tcl || exit 1; \
	done

$(BUILD)/ce_antenna/results/3_place.odb:
	$(MAKE) --no-print-directory -C $(PROJECT) place BLOCK=ce_antenna

$(BUILD)/ce_antenna/results/6_final.odb:
	$(MAKE) --no-print-directory -C $(PROJECT) final BLOCK=ce_antenna

floorplan-check:
	$(OPENROAD) $(PROJECT)/tests/floorplan/check.tcl
	$(OPENROAD) $(PROJECT)/tests/floorplan/pins.tcl

# constraints and taps of the placed level, before routing
early:
	@test -f $(PROJECT)/signoff/$(BLOCK).toml || { echo "signoff/$(BLOCK).toml is missing"; exit 1; }
	cd $(PROJECT) && signoff run signoff/$(BLOCK).toml -j $(NUM_CORES) \
		--early $(WORK)/placed.odb --out $(BUILD)/signoff-early/$(BLOCK)

# layout pictures under build/pictures, of the routed level where it exists
pictures:
	mkdir -p $(BUILD)/pictures
	for block in ce_antenna shuksan_ce; do \
		if test -f $(BUILD)/$$block/results/6_final.def; then \
			definition=$(BUILD)/$$block/results/6_final.def; \
		elif test -f $(BUILD)/$$block/results/3_place.odb; then \
			(cd $(BUILD)/$$block && $(OPENROAD) $(PROJECT)/flow/write_def.tcl) || exit 1; \
			definition=$(BUILD)/$$block/placed.def; \
		else \
			continue; \
		fi; \
		BUILD=$(BUILD) FLOW_HOME=$(FLOW_HOME) $(PYTHON_EXE) $(PROJECT)/flow/picture.py \
			$$definition $(BUILD)/pictures/$$block.png || exit 1; \
	done

# feed points of the top's grid for signoff's IR-drop check, written from
# the top's floorplan into the committed signoff/shuksan_ce.power.toml
power-sources: $(BUILD)/shuksan_ce/results/2_floorplan.odb
	ODB=$< OUT=$(PROJECT)/signoff/shuksan_ce.power.toml $(OPENROAD) $(PROJECT)/flow/shuksan_ce/power_sources.tcl

$(BUILD)/shuksan_ce/results/2_floorplan.odb:
	$(MAKE) --no-print-directory -C $(PROJECT) floorplan BLOCK=shuksan_ce

# sky130 reference: synthesis, fanout buffering and timing at ss, 1.60 V, 100 C
SKY130 = $(BUILD)/sky130
SKY130_RTL_FILES = $(patsubst $(PROJECT)/rtl/ihp/%,$(PROJECT)/rtl/sky130/%,$(RTL_FILES))

sky130: $(SKY130)/reports/summary.txt

$(SKY130)/reports/summary.txt: $(SKY130_RTL_FILES) $(wildcard $(PROJECT)/flow/sky130/*)
	mkdir -p $(SKY130)/reports
	rm -f $(SKY130)/reports/summary.txt
	cd $(PROJECT) && RTL_FILES="$(SKY130_RTL_FILES)" FLOW_HOME=$(FLOW_HOME) SKY130_BUILD=$(SKY130) \
		yosys -q -l $(SKY130)/synth.log -c flow/sky130/synth.tcl
	cd $(PROJECT) && SKY130_BUILD=$(SKY130) $(OPENROAD) flow/sky130/buffer.tcl > $(SKY130)/buffer.log 2>&1
	cd $(PROJECT) && SKY130_BUILD=$(SKY130) sta -no_init -exit flow/sky130/sta.tcl > $(SKY130)/sta.log 2>&1

# every level from the RTL to GDS, then sign-off and the project's own
# scripts, at the pinned count of RELEASE_CORES threads. The partition's
# sign-off runs beside the top's build, and the top's beside the sky130
# reference and the own checks that read only the routed levels. The
# verdicts are read from the logs, since an open run exits 0. Every step
# runs to its end, and the target fails at the end if any step failed.
RELEASE_CORES ?= 12
PARTITION_SIGNOFF_CORES ?= 3
RELEASE = $(MAKE) --no-print-directory NUM_CORES=$(RELEASE_CORES)
signoff:
	$(RELEASE) final BLOCK=ce_antenna
	$(RELEASE) abstract
	status=0; \
	signoff run signoff/ce_antenna.toml -j $(PARTITION_SIGNOFF_CORES) > $(BUILD)/signoff-ce_antenna.log 2>&1 & partition=$$!; \
	$(RELEASE) final BLOCK=shuksan_ce || status=1; \
	wait $$partition; \
	if [ $$status = 0 ]; then \
		signoff run signoff/shuksan_ce.toml -j $(RELEASE_CORES) > $(BUILD)/signoff-shuksan_ce.log 2>&1 & top=$$!; \
		{ $(RELEASE) sky130 && $(RELEASE) layout-checks; } || status=1; \
		wait $$top; \
		$(RELEASE) timing-checks || status=1; \
	fi; \
	for level in ce_antenna shuksan_ce; do \
		test -f $(BUILD)/signoff-$$level.log && cat $(BUILD)/signoff-$$level.log; \
		grep -q "^SIGNOFF PASS $$level" $(BUILD)/signoff-$$level.log 2>/dev/null || { echo "signoff: $$level did not pass"; status=1; }; \
	done; \
	exit $$status

# The own checks. Flat timing and the clock check read sign-off's
# extracted parasitics of both levels where they exist.
own-checks: layout-checks timing-checks

layout-checks:
	tests/xcheck/run.sh
	tests/probes/run.sh
	$(MAKE) --no-print-directory floorplan-check
	python3 tests/scan/scan_shift.py ce_antenna
	python3 tests/scan/scan_shift.py shuksan_ce
	python3 tests/traces/compare_traces.py
	$(OPENROAD) tests/utilization/utilization.tcl
	ODB=$(BUILD)/ce_antenna/results/6_final.odb $(OPENROAD) tests/antenna/port_diodes.tcl
	$(MAKE) --no-print-directory table-resets
	$(MAKE) --no-print-directory antenna-strict
	$(MAKE) --no-print-directory seam-drc

timing-checks:
	sta -no_init -exit tests/flat_timing/flat_timing.tcl
	$(OPENROAD) tests/clocks/clocks.tcl

# no register that drives a coefficient table's pins has an asynchronous
# reset, on the top's routed database or on TABLE_ODB
TABLE_ODB ?= $(BUILD)/shuksan_ce/results/6_final.odb
table-resets:
	ODB=$(TABLE_ODB) $(OPENROAD) tests/tables/reset_fanin.tcl

# the kit's antenna deck, crediting a diode only on its own net, on each
# level's GDS
antenna-strict:
	status=0; \
	for block in ce_antenna shuksan_ce; do \
		tests/antenna/strict.sh $(BUILD)/$$block/results/6_final.gds $$block $(BUILD)/antenna-strict/$$block || status=1; \
	done; \
	exit $$status

# the kit's TopMetal and metal filler decks on the top's merged GDS, since
# sign-off's DRC of the top leaves out the partitions that it signed off
SEAM_GDS ?= $(BUILD)/shuksan_ce/results/6_final.gds
seam-drc:
	SEAM_CORES=$(NUM_CORES) tests/seam/run.sh $(SEAM_GDS) $(BUILD)/seam-drc

# hand-off views of both levels under build/handoff. The partition's views
# are written again from its routed database, since CI writes those in
# build/ce_antenna/views from the placed partition.
HANDOFF = $(BUILD)/handoff
handoff:
	for block in ce_antenna shuksan_ce; do \
		test -f $(BUILD)/$$block/results/6_final.odb || { echo "$$block is not routed"; exit 1; }; \
		mkdir -p $(HANDOFF)/$$block; \
		cp $(BUILD)/$$block/results/6_final.gds $(HANDOFF)/$$block/$$block.gds; \
		cp $(BUILD)/$$block/results/6_final.v $(HANDOFF)/$$block/$$block.v; \
		cp $(BUILD)/$$block/results/6_final.spef $(HANDOFF)/$$block/$$block.spef; \
		for mode in $(MODES); do cp $(PROJECT)/constraints/$$block.$$mode.sdc $(HANDOFF)/$$block/; done; \
	done
	for corner in slow fast typ; do \
		cd $(BUILD)/ce_antenna && CORNER=$$corner VIEW_SOURCE=final VIEW_DIRECTORY=$(HANDOFF)/ce_antenna \
			PROJECT=$(PROJECT) BUILD=$(BUILD) FLOW_HOME=$(FLOW_HOME) \
			$(OPENROAD) $(PROJECT)/flow/ce_antenna/views.tcl || exit 1; \
	done
	rm $(HANDOFF)/ce_antenna/ce_antenna.routing.lef
	for corner in slow fast typ; do \
		cd $(BUILD)/shuksan_ce && CORNER=$$corner OUT=$(HANDOFF)/shuksan_ce PARTITION_VIEWS=$(HANDOFF)/ce_antenna \
			PROJECT=$(PROJECT) BUILD=$(BUILD) FLOW_HOME=$(FLOW_HOME) \
			$(OPENROAD) $(PROJECT)/flow/shuksan_ce/views.tcl || exit 1; \
	done
	$(MAKE) --no-print-directory port-record PORT_RECORDS=$(HANDOFF) PARTITION_VIEWS=$(HANDOFF)/ce_antenna

# port records of both levels from their routed databases, written to doc/
# or to PORT_RECORDS, naming the run given as RUN (R12 for R12p and R12),
# or PARTITION_RUN for a top laid out on an earlier partition
PORT_RECORDS = $(PROJECT)/doc
PARTITION_RUN ?= $(if $(RUN),$(RUN)p)
.PHONY: port-record
port-record:
	for level in ce_antenna:$(PARTITION_RUN) shuksan_ce:$(RUN); do \
		block=$${level%%:*}; cd $(BUILD)/$$block && BLOCK=$$block RUN=$${level#*:} MODES="$(MODES)" \
			OUT=$(PORT_RECORDS)/ports_$$block.rst PROJECT=$(PROJECT) BUILD=$(BUILD) FLOW_HOME=$(FLOW_HOME) \
			PARTITION_VIEWS=$(PARTITION_VIEWS) $(OPENROAD) $(PROJECT)/flow/port_record.tcl || exit 1; \
	done

clean-block:
	rm -rf $(WORK)

# The checks that run on every landing. Each level's bench and coverage,
# and each level's mutants in a run of their own, run beside the model's
# tests and the flow, since signoff compiles each of its three bench models
# for about ten minutes on one core, and below -j 5 one model at a time.
# Each branch writes a log of its own and runs to its end, and the logs are
# printed once all have ended.
CI_SIGNOFF_CORES ?= $(NUM_CORES)
CI_CHECKS = lock,design,bench,coverage
CI_LOGS = $(BUILD)/ci
CI_BRANCHES = ce_antenna shuksan_ce ce_antenna_mutants shuksan_ce_mutants tests flow

ci:
	rm -rf $(CI_LOGS)
	mkdir -p $(CI_LOGS)
	branch() { \
		name=$$1; shift; start=$$(date +%s); \
		"$$@" > $(CI_LOGS)/$$name.log 2>&1; result=$$?; \
		echo "ci: $$name ended with status $$result after $$(($$(date +%s) - start)) s" >> $(CI_LOGS)/$$name.log; \
		return $$result; \
	}; \
	tests() { \
		python3 -m pytest -q -p no:cacheprovider model/tests; model=$$?; \
		tests/probes/run.sh; probes=$$?; \
		tests/xcheck/run.sh && test $$probes = 0 && return $$model; \
	}; \
	flow() { \
		$(MAKE) --no-print-directory place BLOCK=ce_antenna && \
		$(MAKE) --no-print-directory early BLOCK=ce_antenna && \
		$(MAKE) --no-print-directory place BLOCK=shuksan_ce VIEW_SOURCE=place && \
		$(MAKE) --no-print-directory early BLOCK=shuksan_ce && \
		$(MAKE) --no-print-directory floorplan-check && \
		$(MAKE) --no-print-directory table-resets TABLE_ODB=$(BUILD)/shuksan_ce/results/3_place.odb; \
	}; \
	pids=; \
	for level in ce_antenna shuksan_ce; do \
		branch $$level signoff run signoff/$$level.toml --only $(CI_CHECKS) -j $(CI_SIGNOFF_CORES) \
			--out $(BUILD)/signoff-ci/$$level & pids="$$pids $$!"; \
		branch $${level}_mutants signoff run signoff/$$level.toml --only mutants -j $(CI_SIGNOFF_CORES) \
			--out $(BUILD)/signoff-ci/$${level}_mutants & pids="$$pids $$!"; \
	done; \
	branch tests tests & pids="$$pids $$!"; \
	branch flow flow & pids="$$pids $$!"; \
	status=0; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for name in $(CI_BRANCHES); do cat $(CI_LOGS)/$$name.log; done; \
	for name in $(CI_BRANCHES); do tail -n 1 $(CI_LOGS)/$$name.log; done; \
	exit $$status
