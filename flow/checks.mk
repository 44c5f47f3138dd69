# Clock tree and cell checks on one stage database: insertion delay, skew,
# SLVT share and utilization. Included at the end of flow/flow.mk.

# The routed database with its SPEF by default; any other stage is read with
# placement parasitics unless FLOW_CHECK_SPEF names a file.
FLOW_CHECK_STAGE ?= 6_final
FLOW_CHECK_SPEF ?= $(if $(filter 6_final,$(FLOW_CHECK_STAGE)),$(FLOW_RESULTS)/6_final.spef)
FLOW_CHECK_DB := $(FLOW_RESULTS)/$(FLOW_CHECK_STAGE).odb
FLOW_CHECK_REPORTS := $(FLOW_REPORTS)/checks/$(FLOW_CHECK_STAGE)
FLOW_CHECK_MODES := func shift capture
FLOW_CHECK_CORNERS := ss tt ff

# final.tcl writes the SPEF right after the routed database
$(FLOW_RESULTS)/6_final.spef: $(FLOW_RESULTS)/6_final.odb
	test -f $@

# One thread a session, and at most four sessions at once
FLOW_CHECK_OPENROAD = FLOW_HOME=$(FLOW_HOME) FLOW_BUILD=$(FLOW_BUILD) FLOW_THREADS=1 \
	openroad -no_init -no_splash -exit -threads 1
FLOW_CHECK_JOBS := 4

# Runs the limit checker on reports into a summary, shown whatever the outcome
check_limits = python3 scripts/check_clock_limits.py $(1) > $(2); status=$$?; cat $(2); exit $$status

.PHONY: flow-clock-checks flow-cell-checks flow-clock-fault flow-cell-fault

# clock latency, one session per mode and corner (stem MODE_CORNER)
FLOW_CLOCK_REPORTS := $(foreach mode,$(FLOW_CHECK_MODES),$(foreach corner,$(FLOW_CHECK_CORNERS),$(FLOW_CHECK_REPORTS)/clocks_$(mode)_$(corner).txt))

$(FLOW_CHECK_REPORTS)/clocks_%.txt: $(FLOW_CHECK_DB) $(FLOW_CHECK_SPEF) $(FLOW_SEQ_LIBS) $(FLOW_CONSTRAINTS) \
		$(FLOW_DIR)/scripts/report_clocks.tcl $(FLOW_DIR)/scripts/common.tcl
	mkdir -p $(dir $@) $(FLOW_LOGS)
	FLOW_MODE=$(word 1,$(subst _, ,$*)) FLOW_CORNER=$(word 2,$(subst _, ,$*)) FLOW_STAGE=$(FLOW_CHECK_STAGE) \
		FLOW_SPEF=$(FLOW_CHECK_SPEF) FLOW_REPORT=$@ $(FLOW_CHECK_OPENROAD) $(FLOW_DIR)/scripts/report_clocks.tcl \
		> $(FLOW_LOGS)/clocks_$(FLOW_CHECK_STAGE)_$*.log 2>&1 \
		|| { tail -20 $(FLOW_LOGS)/clocks_$(FLOW_CHECK_STAGE)_$*.log; exit 1; }

flow-clock-checks: $(FLOW_CHECK_DB) $(FLOW_SEQ_LIBS)
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j$(FLOW_CHECK_JOBS) $(FLOW_CLOCK_REPORTS)
	$(call check_limits,$(FLOW_CLOCK_REPORTS),$(FLOW_CHECK_REPORTS)/clock_checks.txt)

# flavours and utilization
$(FLOW_CHECK_REPORTS)/cells.txt: $(FLOW_CHECK_DB) $(FLOW_DIR)/scripts/report_cells.tcl $(FLOW_DIR)/scripts/common.tcl
	mkdir -p $(dir $@) $(FLOW_LOGS)
	FLOW_STAGE=$(FLOW_CHECK_STAGE) FLOW_REPORT=$@ $(FLOW_CHECK_OPENROAD) $(FLOW_DIR)/scripts/report_cells.tcl \
		> $(FLOW_LOGS)/cells_$(FLOW_CHECK_STAGE).log 2>&1 || { tail -20 $(FLOW_LOGS)/cells_$(FLOW_CHECK_STAGE).log; exit 1; }

flow-cell-checks: $(FLOW_CHECK_REPORTS)/cells.txt
	$(call check_limits,$<,$(FLOW_CHECK_REPORTS)/cell_checks.txt)

# Insertion delay and skew must miss on a copy with slow buffers before the
# latest dsp_clk sink, name that sink, and see it at least 100 ps later than
# before, so that the fault counts even where the stage misses already. The
# copy is read with placement parasitics, since the SPEF no longer matches
# its nets. The slew at clock-net input pins must miss at TT on a copy whose
# buffer ahead of that sink is the kit's weakest, at a pin of the weakened
# net; the nets are unchanged, so the copy keeps the SPEF. The checker must
# also refuse a cut report, a report without the slew section, and a
# missing one.
FLOW_CLOCK_FAULT := $(FLOW_CHECK_STAGE)_clock_fault
FLOW_SLEW_FAULT := $(FLOW_CHECK_STAGE)_slew_fault
FLOW_FAULT_REPORTS := $(FLOW_CHECK_REPORTS)/faults

flow-clock-fault: $(FLOW_CHECK_REPORTS)/clocks_func_ss.txt
	mkdir -p $(FLOW_FAULT_REPORTS)
	CHECK_PLACED=$(FLOW_CHECK_DB) CHECK_REPORT=$< CHECK_FAULTY=$(FLOW_RESULTS)/$(FLOW_CLOCK_FAULT).odb \
		openroad -no_init -no_splash -exit -threads 1 tests/faults/clock_slow_leaf.tcl > $(FLOW_LOGS)/clock_fault.log 2>&1
	FLOW_MODE=func FLOW_CORNER=ss FLOW_STAGE=$(FLOW_CLOCK_FAULT) FLOW_SPEF= FLOW_REPORT=$(FLOW_FAULT_REPORTS)/clocks_func_ss.txt \
		$(FLOW_CHECK_OPENROAD) $(FLOW_DIR)/scripts/report_clocks.tcl > $(FLOW_LOGS)/clock_fault_report.log 2>&1
	! python3 scripts/check_clock_limits.py $(FLOW_FAULT_REPORTS)/clocks_func_ss.txt > $(FLOW_FAULT_REPORTS)/slow_leaf.txt
	sink=$$(sed -n 's/^fault: .* before //p' $(FLOW_LOGS)/clock_fault.log); test -n "$$sink" \
		&& grep "^insertion .* func ss dsp_clk " $(FLOW_FAULT_REPORTS)/slow_leaf.txt | grep -F "MISS  $$sink" \
		&& grep "^skew .* func ss dsp_clk " $(FLOW_FAULT_REPORTS)/slow_leaf.txt | grep -F "MISS  $$sink against"
	awk '$$1 == "dsp_clk" && $$2 ~ /^[0-9]+$$/ { latest[FILENAME] = $$3 } \
		END { exit !(latest[ARGV[2]] >= latest[ARGV[1]] + 100) }' $< $(FLOW_FAULT_REPORTS)/clocks_func_ss.txt
	CHECK_PLACED=$(FLOW_CHECK_DB) CHECK_FAULTY=$(FLOW_RESULTS)/$(FLOW_SLEW_FAULT).odb \
		CHECK_PINS=$(FLOW_FAULT_REPORTS)/weak_leaf_pins.txt \
		openroad -no_init -no_splash -exit -threads 1 tests/faults/clock_weak_leaf.tcl > $(FLOW_LOGS)/slew_fault.log 2>&1
	FLOW_MODE=func FLOW_CORNER=tt FLOW_STAGE=$(FLOW_SLEW_FAULT) FLOW_SPEF=$(FLOW_CHECK_SPEF) \
		FLOW_REPORT=$(FLOW_FAULT_REPORTS)/clocks_func_tt.txt \
		$(FLOW_CHECK_OPENROAD) $(FLOW_DIR)/scripts/report_clocks.tcl > $(FLOW_LOGS)/slew_fault_report.log 2>&1
	! python3 scripts/check_clock_limits.py $(FLOW_FAULT_REPORTS)/clocks_func_tt.txt > $(FLOW_FAULT_REPORTS)/weak_leaf.txt
	pin=$$(sed -n 's/^tree_slew .* func tt .* MISS  \(\S*\) .*/\1/p' $(FLOW_FAULT_REPORTS)/weak_leaf.txt); \
		test -n "$$pin" && grep -qxF "$$pin" $(FLOW_FAULT_REPORTS)/weak_leaf_pins.txt
	head -4 $< > $(FLOW_FAULT_REPORTS)/cut.txt
	! python3 scripts/check_clock_limits.py $(FLOW_FAULT_REPORTS)/cut.txt > $(FLOW_FAULT_REPORTS)/cut_check.txt
	grep "^ERROR .*cut.txt: no count of unclocked register pins" $(FLOW_FAULT_REPORTS)/cut_check.txt
	grep -v "^Clock-net input pins:" $< > $(FLOW_FAULT_REPORTS)/no_slew.txt
	! python3 scripts/check_clock_limits.py $(FLOW_FAULT_REPORTS)/no_slew.txt > $(FLOW_FAULT_REPORTS)/no_slew_check.txt
	grep "^ERROR .*no_slew.txt: no slew of clock-net input pins" $(FLOW_FAULT_REPORTS)/no_slew_check.txt
	! python3 scripts/check_clock_limits.py $(FLOW_FAULT_REPORTS)/absent.txt > $(FLOW_FAULT_REPORTS)/absent_check.txt
	grep "^ERROR .*absent.txt: .*No such file" $(FLOW_FAULT_REPORTS)/absent_check.txt
	@echo "flow-clock-fault: insertion delay and skew caught the slow leaf, the clock-net slew caught the weak leaf buffer, and the checker refused a cut and a missing report"

# The SLVT share must miss with every cell swapped to SLVT and pass with
# every cell swapped to LVT.
flow-cell-fault: $(FLOW_CHECK_DB) $(FLOW_DIR)/scripts/report_cells.tcl
	mkdir -p $(FLOW_FAULT_REPORTS)
	for flavour in SL L; do \
		CHECK_FLAVOUR=$$flavour CHECK_PLACED=$(FLOW_CHECK_DB) CHECK_FAULTY=$(FLOW_RESULTS)/$(FLOW_CHECK_STAGE)_all_$$flavour.odb \
			openroad -no_init -no_splash -exit -threads 1 tests/faults/clock_slvt_cells.tcl > $(FLOW_LOGS)/cell_fault_$$flavour.log 2>&1 \
		&& FLOW_STAGE=$(FLOW_CHECK_STAGE)_all_$$flavour FLOW_REPORT=$(FLOW_FAULT_REPORTS)/cells_all_$$flavour.txt \
			$(FLOW_CHECK_OPENROAD) $(FLOW_DIR)/scripts/report_cells.tcl > $(FLOW_LOGS)/cell_fault_report_$$flavour.log 2>&1 \
		|| exit 1; \
	done
	! python3 scripts/check_clock_limits.py $(FLOW_FAULT_REPORTS)/cells_all_SL.txt > $(FLOW_FAULT_REPORTS)/all_slvt.txt
	grep "^slvt_share .* 100.00 % .* MISS" $(FLOW_FAULT_REPORTS)/all_slvt.txt
	python3 scripts/check_clock_limits.py $(FLOW_FAULT_REPORTS)/cells_all_L.txt > $(FLOW_FAULT_REPORTS)/all_lvt.txt
	grep "^slvt_share .* 0.00 % .* PASS" $(FLOW_FAULT_REPORTS)/all_lvt.txt
	@echo "flow-cell-fault: the SLVT share missed on all SLVT and passed on all LVT"
