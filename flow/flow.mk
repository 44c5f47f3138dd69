# Physical flow of orx_cal: ORFS synthesis, then our own OpenROAD stages.
# Included from the top Makefile; every path is relative to the repository root.

FLOW_DIR := flow
FLOW_BUILD := build/flow
FLOW_RESULTS := $(FLOW_BUILD)/results
FLOW_LOGS := $(FLOW_BUILD)/logs
FLOW_REPORTS := $(FLOW_BUILD)/reports
FLOW_THREADS := 4
FLOW_GPL_TIMING ?= 1

FLOW_HOME ?= /opt/orfs/flow
FLOW_PLATFORM := $(FLOW_HOME)/platforms/asap7

FLOW_VERILOG ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FLOW_SDC := $(FLOW_DIR)/orx_cal_flow.sdc
FLOW_CONSTRAINTS := $(wildcard constraints/*.sdc)

# The platform sets DONT_USE_CELLS itself, so the list goes on make's command
# line. DFFHQx4 is barred so that flops map to DFFHQN, which has a scan twin.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

FLOW_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	FLOW_HOME=$(FLOW_HOME) DESIGN_CONFIG=$(abspath $(FLOW_DIR)/config.mk) \
	FLOW_DIR=$(abspath $(FLOW_DIR)) FLOW_VERILOG="$(abspath $(FLOW_VERILOG))" \
	WORK_HOME=$(abspath $(FLOW_BUILD)/orfs) RESULTS_DIR=$(abspath $(FLOW_RESULTS)) \
	LOG_DIR=$(abspath $(FLOW_LOGS)) REPORTS_DIR=$(abspath $(FLOW_REPORTS)) \
	OBJECTS_DIR=$(abspath $(FLOW_BUILD)/objects) NUM_CORES=$(FLOW_THREADS) \
	DONT_USE_CELLS="$(FLOW_DONT_USE)"

FLOW_OPENROAD = FLOW_HOME=$(FLOW_HOME) FLOW_BUILD=$(FLOW_BUILD) FLOW_THREADS=$(FLOW_THREADS) FLOW_GPL_TIMING=$(FLOW_GPL_TIMING) \
	openroad -no_init -no_splash -exit -threads $(FLOW_THREADS)

# Runs one of our scripts into its log, and shows the log's end if it fails
flow_stage = mkdir -p $(FLOW_LOGS) && $(FLOW_OPENROAD) $(FLOW_DIR)/scripts/$(1).tcl > $(FLOW_LOGS)/$(2).log 2>&1 \
	|| { tail -20 $(FLOW_LOGS)/$(2).log; exit 1; }

.PHONY: flow-synth flow-floorplan flow-place flow-cts flow-grt flow-clocks flow-route flow-eco flow-final flow-ci flow-report flow-feed

# synthesis, which reads no constraints but the clock period in config.mk
$(FLOW_RESULTS)/1_synth.v: $(FLOW_VERILOG) $(FLOW_DIR)/config.mk
	mkdir -p $(FLOW_LOGS)
	$(FLOW_ORFS) synth
	cp $(FLOW_RESULTS)/1_2_yosys.v $@

flow-synth: $(FLOW_RESULTS)/1_synth.v

# Liberty copies: an ICG whose enable is held at 1 passes no rising edge in
# OpenSTA, because the condition on its falling-only arc disables the default
# arc. The copies drop that condition, as sign-off does.
FLOW_SEQ_LIBS := $(foreach vt,LVT RVT SLVT,$(foreach corner,SS TT FF,$(FLOW_BUILD)/lib/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))

$(FLOW_BUILD)/lib/%.lib: $(FLOW_PLATFORM)/lib/NLDM/%.lib
	mkdir -p $(dir $@)
	perl -0pe 's/(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";/$$1/g' $< > $@

# our own stages
$(FLOW_RESULTS)/2_1_floorplan.odb: $(FLOW_RESULTS)/1_synth.v $(FLOW_SEQ_LIBS) $(FLOW_DIR)/scripts/floorplan.tcl $(FLOW_DIR)/scripts/common.tcl
	$(call flow_stage,floorplan,2_1_floorplan)

flow-floorplan: $(FLOW_RESULTS)/2_1_floorplan.odb

$(FLOW_RESULTS)/2_2_pdn.odb: $(FLOW_RESULTS)/2_1_floorplan.odb $(FLOW_DIR)/scripts/pdn.tcl
	$(call flow_stage,pdn,2_2_pdn)

$(FLOW_RESULTS)/3_1_scan_swap.odb: $(FLOW_RESULTS)/2_2_pdn.odb $(FLOW_DIR)/scripts/scan_swap.tcl
	$(call flow_stage,scan_swap,3_1_scan_swap)

$(FLOW_RESULTS)/3_2_gpl.odb: $(FLOW_RESULTS)/3_1_scan_swap.odb $(FLOW_SDC) $(FLOW_CONSTRAINTS) $(FLOW_DIR)/scripts/gpl.tcl
	$(call flow_stage,gpl,3_2_gpl)

$(FLOW_RESULTS)/3_3_scan_stitch.odb: $(FLOW_RESULTS)/3_2_gpl.odb $(FLOW_DIR)/scripts/scan_stitch.tcl
	$(call flow_stage,scan_stitch,3_3_scan_stitch)

$(FLOW_RESULTS)/3_4_dpl.odb: $(FLOW_RESULTS)/3_3_scan_stitch.odb $(FLOW_SDC) $(FLOW_CONSTRAINTS) $(FLOW_DIR)/scripts/dpl.tcl
	$(call flow_stage,dpl,3_4_dpl)

flow-place: $(FLOW_RESULTS)/3_4_dpl.odb

$(FLOW_RESULTS)/4_0_tree.odb: $(FLOW_RESULTS)/3_4_dpl.odb $(FLOW_SDC) $(FLOW_CONSTRAINTS) $(FLOW_DIR)/scripts/cts_tree.tcl \
		$(FLOW_DIR)/scripts/macro_clocks.tcl $(FLOW_DIR)/scripts/common.tcl
	$(call flow_stage,cts_tree,4_0_tree)

$(FLOW_RESULTS)/4_1_cts.odb: $(FLOW_RESULTS)/4_0_tree.odb $(FLOW_SDC) $(FLOW_CONSTRAINTS) $(FLOW_DIR)/scripts/cts.tcl \
		$(FLOW_DIR)/scripts/common.tcl
	$(call flow_stage,cts,4_1_cts)

flow-cts: $(FLOW_RESULTS)/4_1_cts.odb

$(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_RESULTS)/4_1_cts.odb $(FLOW_SDC) $(FLOW_CONSTRAINTS) $(FLOW_DIR)/scripts/grt.tcl \
		$(FLOW_DIR)/scripts/common.tcl
	$(call flow_stage,grt,5_1_grt)

# Clock branches on the global route: the tree builder pads each clock
# gate's branch by its placement estimate, and global-route parasitics show
# the routed order (run 07). A late gate moves up past its delay buffer, an
# early one gets a pad.
# Repair runs in a session of its own, since repair_timing stops with
# EST-0104 after an incremental route in the same session.
FLOW_CLOCK_SCRIPTS := $(FLOW_DIR)/scripts/clock_trim.tcl $(FLOW_DIR)/scripts/macro_clocks.tcl $(FLOW_DIR)/scripts/common.tcl

$(FLOW_RESULTS)/5_1_clocks_edit.odb: $(FLOW_RESULTS)/5_1_grt.odb $(FLOW_SDC) $(FLOW_CONSTRAINTS) $(FLOW_DIR)/scripts/clocks.tcl \
		$(FLOW_CLOCK_SCRIPTS)
	$(call flow_stage,clocks,5_1_clocks_edit)

$(FLOW_RESULTS)/5_1_clocks.odb: $(FLOW_RESULTS)/5_1_clocks_edit.odb $(FLOW_SDC) $(FLOW_CONSTRAINTS) \
		$(FLOW_DIR)/scripts/clocks_repair.tcl $(FLOW_CLOCK_SCRIPTS)
	$(call flow_stage,clocks_repair,5_1_clocks)

flow-clocks: $(FLOW_RESULTS)/5_1_clocks.odb

# Detailed routing is half the flow's time, so it gets twelve threads; the
# count is fixed, since the router's result depends on it. The setting is
# private, so that the stages before it, when made on its behalf, keep four.
$(FLOW_RESULTS)/5_2_route.odb: private FLOW_THREADS := 12
$(FLOW_RESULTS)/5_2_route.odb: $(FLOW_RESULTS)/5_1_clocks.odb $(FLOW_DIR)/scripts/drt.tcl
	$(call flow_stage,drt,5_2_route)

# Hold misses that routing leaves get delay cells on the routed database,
# and every signal net is routed again (eco.tcl); with none, the database passes
# unchanged. Same thread count as detailed routing.
$(FLOW_RESULTS)/5_3_eco.odb: private FLOW_THREADS := 12
$(FLOW_RESULTS)/5_2_route.spef: $(FLOW_RESULTS)/5_2_route.odb $(FLOW_DIR)/scripts/eco_extract.tcl
	$(call flow_stage,eco_extract,5_2_extract)

$(FLOW_RESULTS)/5_3_eco.odb: $(FLOW_RESULTS)/5_2_route.odb $(FLOW_RESULTS)/5_2_route.spef $(FLOW_SDC) $(FLOW_CONSTRAINTS) \
		$(FLOW_DIR)/scripts/eco.tcl $(FLOW_DIR)/scripts/shift_pads.tcl $(FLOW_CLOCK_SCRIPTS)
	$(call flow_stage,eco,5_3_eco)

# Second round: hold on the first round's routed and extracted database;
# with every endpoint at 2 ps or more, the database passes unchanged
# (eco2.tcl says why a round of its own).
$(FLOW_RESULTS)/5_4_eco.odb: private FLOW_THREADS := 12
$(FLOW_RESULTS)/5_3_eco.spef: $(FLOW_RESULTS)/5_3_eco.odb $(FLOW_DIR)/scripts/eco2_extract.tcl
	$(call flow_stage,eco2_extract,5_3_extract)

$(FLOW_RESULTS)/5_4_eco.odb: $(FLOW_RESULTS)/5_3_eco.odb $(FLOW_RESULTS)/5_3_eco.spef $(FLOW_SDC) $(FLOW_CONSTRAINTS) \
		$(FLOW_DIR)/scripts/eco2.tcl $(FLOW_DIR)/scripts/common.tcl
	$(call flow_stage,eco2,5_4_eco)

flow-eco: $(FLOW_RESULTS)/5_4_eco.odb

$(FLOW_RESULTS)/6_final.odb: $(FLOW_RESULTS)/5_4_eco.odb $(FLOW_DIR)/scripts/final.tcl
	$(call flow_stage,final,6_final)

# The kit's stream-out merges the cells' layouts into the DEF; the macros
# have no layout (GDS_ALLOW_EMPTY in config.mk).
$(FLOW_RESULTS)/6_final.gds: $(FLOW_RESULTS)/6_final.odb
	$(FLOW_ORFS) do-gds > $(FLOW_LOGS)/6_gds.log 2>&1 || { tail -20 $(FLOW_LOGS)/6_gds.log; exit 1; }

flow-grt: $(FLOW_RESULTS)/5_1_grt.odb
flow-route: $(FLOW_RESULTS)/5_2_route.odb
flow-final: $(FLOW_RESULTS)/6_final.gds

# placed timing in every mode at SS and FF, judged at placement
FLOW_MODES := func shift capture

$(FLOW_REPORTS)/placed_timing_%.txt: $(FLOW_RESULTS)/3_4_dpl.odb $(FLOW_CONSTRAINTS) $(FLOW_DIR)/scripts/report_timing.tcl
	rm -f $(FLOW_REPORTS)/placed_timing_$*.rpt
	mkdir -p $(FLOW_REPORTS) && FLOW_MODE=$* FLOW_STAGE=3_4_dpl $(FLOW_OPENROAD) $(FLOW_DIR)/scripts/report_timing.tcl \
		> $(FLOW_LOGS)/report_timing_$*.log 2>&1 || { tail -20 $(FLOW_LOGS)/report_timing_$*.log; exit 1; }

$(FLOW_REPORTS)/placed_ir.txt: $(FLOW_RESULTS)/3_4_dpl.odb $(FLOW_DIR)/scripts/report_ir.tcl
	$(call flow_stage,report_ir,report_ir)
	grep -E "^(Net|Total power|Worstcase IR drop|Percentage drop)" $(FLOW_LOGS)/report_ir.log > $@

flow-report: $(foreach mode,$(FLOW_MODES),$(FLOW_REPORTS)/placed_timing_$(mode).txt) $(FLOW_REPORTS)/placed_ir.txt
	cat $(foreach mode,$(FLOW_MODES),$(FLOW_REPORTS)/placed_timing_$(mode).txt) > $(FLOW_REPORTS)/placed_timing.txt
	cat $(FLOW_REPORTS)/placed_timing.txt $(FLOW_REPORTS)/placed_ir.txt

# CI: its own build folder, global placement without the timing-driven
# passes, then the gate on constraints, supplies and macros, the floorplan
# check and its fault. Early sign-off then reads build/flow/ci/results/3_3_scan_stitch.odb.
$(FLOW_REPORTS)/ci_checks.txt: $(FLOW_RESULTS)/3_3_scan_stitch.odb $(FLOW_CONSTRAINTS) $(FLOW_SDC) $(FLOW_DIR)/scripts/ci_checks.tcl
	mkdir -p $(FLOW_REPORTS) && FLOW_STAGE=3_3_scan_stitch $(FLOW_OPENROAD) $(FLOW_DIR)/scripts/ci_checks.tcl \
		> $(FLOW_LOGS)/ci_checks.log 2>&1 || { grep -E "CI check|Error" $(FLOW_LOGS)/ci_checks.log; exit 1; }
	grep "CI checks" $(FLOW_LOGS)/ci_checks.log | tee $@

.PHONY: flow-ci-stages
flow-ci-stages: $(FLOW_REPORTS)/ci_checks.txt floorplan-check floorplan-fault

flow-ci:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) FLOW_BUILD=build/flow/ci FLOW_GPL_TIMING=0 flow-ci-stages

.PHONY: floorplan-check floorplan-fault
floorplan-check: $(FLOW_RESULTS)/3_3_scan_stitch.odb
	CHECK_START=$(FLOW_RESULTS)/3_1_scan_swap.odb CHECK_PLACED=$< \
		openroad -no_init -no_splash -exit scripts/check_floorplan.tcl > $(FLOW_LOGS)/check_floorplan.log 2>&1; \
		status=$$?; grep check_floorplan: $(FLOW_LOGS)/check_floorplan.log; exit $$status

# The floorplan check must fail on a turned capture bank, and the CI gate on
# a bank off the site grid, a loose supply pin and a constraint that matches
# nothing.
floorplan-fault: $(FLOW_RESULTS)/3_3_scan_stitch.odb
	mkdir -p $(FLOW_BUILD)/faults
	CHECK_PLACED=$< CHECK_FAULTY=$(FLOW_BUILD)/faults/floorplan_rotated_macro.odb \
		openroad -no_init -no_splash -exit tests/faults/floorplan_rotated_macro.tcl > $(FLOW_LOGS)/floorplan_fault.log 2>&1
	! CHECK_START=$(FLOW_RESULTS)/3_1_scan_swap.odb CHECK_PLACED=$(FLOW_BUILD)/faults/floorplan_rotated_macro.odb \
		openroad -no_init -no_splash -exit scripts/check_floorplan.tcl > $(FLOW_LOGS)/floorplan_fault_check.log 2>&1
	grep "FAIL capture macro .* is turned R90" $(FLOW_LOGS)/floorplan_fault_check.log
	CHECK_PLACED=$< CHECK_FAULTY=$(FLOW_RESULTS)/3_3_ci_fault.odb \
		openroad -no_init -no_splash -exit tests/faults/floorplan_ci_gate.tcl > $(FLOW_LOGS)/ci_fault.log 2>&1
	! FLOW_STAGE=3_3_ci_fault $(FLOW_OPENROAD) $(FLOW_DIR)/scripts/ci_checks.tcl > $(FLOW_LOGS)/ci_fault_check.log 2>&1
	grep "CI check failed: macro: .* off the site grid" $(FLOW_LOGS)/ci_fault_check.log
	grep "CI check failed: supply: .*/VDD is not on VDD" $(FLOW_LOGS)/ci_fault_check.log
	grep "CI check failed: SDC: get_cells .*u_hclk_gate/u_icg.* matches nothing" $(FLOW_LOGS)/ci_fault_check.log
	@echo "floorplan-fault: both checks caught their faults"

# feed points for sign-off's drop check
$(FLOW_RESULTS)/feed_points.toml: $(FLOW_RESULTS)/2_2_pdn.odb $(FLOW_DIR)/scripts/feed_points.tcl
	$(call flow_stage,feed_points,feed_points)

flow-feed: $(FLOW_RESULTS)/feed_points.toml
include flow/checks.mk
