# orx_cal: tests, flow and sign-off. Results go to build/.

SHELL := /bin/bash
export FLOW_HOME ?= /opt/orfs/flow
export TMPDIR := /tmp

SIGNOFF_CONFIG := signoff/orx_cal.toml

.PHONY: test model model-test occ-sim occ-fault unit-tests bench ci signoff clean rtl-freeze rtl-freeze-fault

# everything CI runs before the flow
test: rtl-freeze rtl-freeze-fault model-test occ-sim occ-fault unit-tests bench
	@echo "test: all groups passed"

# The RTL is frozen: rtl/FROZEN holds each file's hash.
rtl-freeze:
	scripts/check_rtl_freeze.sh rtl

rtl-freeze-fault:
	tests/freeze/run_fault.sh

# reference model and its committed vectors
model:
	python3 model/gen_vectors.py

model-test:
	python3 -m pytest -q -p no:cacheprovider tests/model

# clock controller simulation, and its deliberate faults
occ-sim:
	tests/occ/run.sh

occ-fault:
	tests/occ/run.sh --fault

# unit benches
unit-tests:
	tests/unit/equalizer/run.sh
	tests/unit/accumulator/run.sh
	tests/unit/orx/run.sh
	tests/unit/regs/run.sh

# top-level bench through the sign-off command
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff_bench

include flow/flow.mk
include tests/netlist/netlist.mk
include flow/views.mk

# The full pass: synthesis, scan, clock trees, routing and GDS, the views,
# then every sign-off check in every mode and corner side by side with our
# own checks (own-checks below). The command takes ten jobs and the own
# checks at most four sessions at a time, within the machine's 15 cores.
# The pass fails when either fails; each part's time is printed, and the
# own checks' output is in build/logs/own_checks.log. RECORD=1 renews
# runs/signoff.csv.
SIGNOFF_JOBS ?= 10
SIGNOFF_LOGS := build/logs
signoff: flow-final flow-feed
	$(MAKE) --no-print-directory views
	$(MAKE) --no-print-directory signoff-checks

# the checks of the full pass alone, on the build as it stands
.PHONY: signoff-checks
signoff-checks:
	@test -f $(FLOW_RESULTS)/6_final.odb && test -f $(VIEWS_DIR)/orx_cal.lef \
		|| { echo "signoff-checks: no final database or views in build/; run make signoff"; exit 1; }
	mkdir -p $(SIGNOFF_LOGS)
	rm -f $(SIGNOFF_LOGS)/own_checks.rc $(SIGNOFF_LOGS)/own_checks.seconds
	start=$$(date +%s); \
	( $(MAKE) --no-print-directory own-checks > $(SIGNOFF_LOGS)/own_checks.log 2>&1; \
	  echo $$? > $(SIGNOFF_LOGS)/own_checks.rc; echo $$(( $$(date +%s) - start )) > $(SIGNOFF_LOGS)/own_checks.seconds ) & \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(if $(RECORD),--record); signoff_rc=$$?; \
	signoff_seconds=$$(( $$(date +%s) - start )); \
	wait; \
	own_rc=$$(cat $(SIGNOFF_LOGS)/own_checks.rc 2>/dev/null || echo missing); \
	tail -25 $(SIGNOFF_LOGS)/own_checks.log; \
	echo "signoff: sign-off command exit $$signoff_rc in $$signoff_seconds s; own checks exit $$own_rc in $$(cat $(SIGNOFF_LOGS)/own_checks.seconds 2>/dev/null || echo ?) s"; \
	test "$$signoff_rc" = 0 && test "$$own_rc" = 0

# Our own checks on the final layout and netlist: insertion delay, skew,
# SLVT share and utilization, and the netlist simulations with their faults
.PHONY: own-checks
own-checks: flow-clock-checks flow-cell-checks flow-clock-fault flow-cell-fault netsim views-check views-fault

clean:
	rm -rf build/*

# placement picture by unit, committed with each run record
PICTURE ?= runs/img/placed.png
PICTURE_STAGE ?= 3_4_dpl

.PHONY: flow-picture
flow-picture: $(FLOW_RESULTS)/$(PICTURE_STAGE).odb
	FLOW_STAGE=$(PICTURE_STAGE) FLOW_BOXES=$(FLOW_REPORTS)/boxes.txt $(FLOW_OPENROAD) flow/scripts/picture.tcl > $(FLOW_LOGS)/picture.log 2>&1
	$${PYTHON_EXE:-python3} scripts/layout_picture.py $(FLOW_REPORTS)/boxes.txt $(PICTURE)

# routed track use per tile, from global route on
CONGESTION_PICTURE ?= runs/img/congestion.png
CONGESTION_STAGE ?= 6_final

.PHONY: flow-congestion-picture
flow-congestion-picture: $(FLOW_RESULTS)/$(CONGESTION_STAGE).odb
	FLOW_STAGE=$(CONGESTION_STAGE) FLOW_CONGESTION=$(FLOW_REPORTS)/congestion.txt $(FLOW_OPENROAD) flow/scripts/picture_congestion.tcl \
		> $(FLOW_LOGS)/picture_congestion.log 2>&1 || { tail -20 $(FLOW_LOGS)/picture_congestion.log; exit 1; }
	$${PYTHON_EXE:-python3} scripts/congestion_picture.py $(FLOW_REPORTS)/congestion.txt $(CONGESTION_PICTURE)
