# Own checks of the finished layout

# Finished layout under check, and the folder for the checks' logs
# A layout built elsewhere is checked with CHECKED_DIR set to its folder and RESULTS_DIR
# to another, so that its files are read as they are and not rebuilt.
CHECKED_DIR ?= $(RESULTS_DIR)
CHECK_LOG_DIR ?= $(CHECKED_DIR)
TCLSH ?= tclsh

# Scan shift simulation
SCAN_NETLIST ?= $(RESULTS_DIR)/final.v
SCAN_DIR := $(BUILD)/scan_shift
SRAM_SIM_DIR := $(KIT)/sg13g2_sram/verilog
SCAN_MODELS := $(SCAN_DIR)/cells.v tb/cells/sg13g2_slgcp_1.v \
	$(foreach m,$(SRAMS),$(SRAM_SIM_DIR)/$(m).v) $(SRAM_SIM_DIR)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

.PHONY: insertion-delay insertion-delay-fault scan-enable scan-enable-fault clock-gates clock-gates-fault \
	scan-shift scan-shift-fault

# Clock insertion delay of the finished layout
# Each corner is timed in a session of its own, the limit at the slow corner only.
INSERTION_RUN = INSERTION_DB=$(CHECKED_DIR)/final.odb $(LAYOUT) scripts/insertion_delay.tcl

insertion-delay: $(CHECKED_DIR)/final.odb
	@mkdir -p $(CHECK_LOG_DIR)
	@status=0; \
	for corner in slow fast; do \
		echo "insertion-delay: timing $(CHECKED_DIR)/final.odb at the $$corner corner"; \
		limit=$$([ $$corner = slow ] && echo $(INSERTION_LIMIT)); \
		INSERTION_CORNER=$$corner INSERTION_LIMIT=$$limit INSERTION_SPEF=$(CHECKED_DIR)/final_$$corner.spef \
			$(INSERTION_RUN) > $(CHECK_LOG_DIR)/insertion_delay_$$corner.log 2>&1 || status=1; \
		grep "^insertion: " $(CHECK_LOG_DIR)/insertion_delay_$$corner.log | grep -v "latest" | head -20; \
	done; \
	$(TCLSH) scripts/insertion_table.tcl $(CHECK_LOG_DIR)/insertion_delay_slow.log \
		$(CHECK_LOG_DIR)/insertion_delay_fast.log || status=1; \
	if [ $$status = 0 ]; then \
		echo "insertion-delay: PASS, every flop and SRAM clock pin within $(INSERTION_LIMIT) ns at the slow corner"; \
	else \
		echo "insertion-delay: FAIL, see $(CHECK_LOG_DIR)/insertion_delay_*.log"; exit 1; \
	fi

# Show that the insertion check fails on a limit that no tree meets
insertion-delay-fault: $(CHECKED_DIR)/final.odb
	@mkdir -p $(CHECK_LOG_DIR)
	@echo "insertion-delay-fault: timing the slow corner against a limit of 0.5 ns"
	@if INSERTION_CORNER=slow INSERTION_LIMIT=0.5 INSERTION_SPEF=$(CHECKED_DIR)/final_slow.spef \
		$(INSERTION_RUN) > $(CHECK_LOG_DIR)/insertion_delay_fault.log 2>&1; then \
		echo "insertion-delay-fault: a limit of 0.5 ns passed"; exit 1; fi
	@grep -E "FAIL" $(CHECK_LOG_DIR)/insertion_delay_fault.log
	@echo "insertion-delay-fault: failed as expected, with $$(grep -c " is over " \
		$(CHECK_LOG_DIR)/insertion_delay_fault.log) clock pins over the limit"

# Scan enable tree of the finished layout
SCAN_ENABLE_RUN = SCAN_ENABLE_SPEF=$(CHECKED_DIR)/final_slow.spef $(LAYOUT) scripts/scan_enable.tcl

scan-enable: $(CHECKED_DIR)/final.odb
	@mkdir -p $(CHECK_LOG_DIR)
	@echo "scan-enable: timing scan_en in $(CHECKED_DIR)/final.odb against $(SHIFT_SDC_FILE)"
	@SCAN_ENABLE_DB=$(CHECKED_DIR)/final.odb SCAN_ENABLE_REPORT=$(CHECK_LOG_DIR)/scan_enable.rpt \
		$(SCAN_ENABLE_RUN) > $(CHECK_LOG_DIR)/scan_enable.log 2>&1; status=$$?; \
	grep -E "^(scan-enable: |kind |flop-scan |gate-test |latest |tree )" $(CHECK_LOG_DIR)/scan_enable.log \
		| grep -v "^scan-enable: \(FAIL\|PASS\)" | head -30; \
	grep -E "^scan-enable: (FAIL|PASS)" $(CHECK_LOG_DIR)/scan_enable.log \
		|| echo "scan-enable: FAIL, the check ended early, see $(CHECK_LOG_DIR)/scan_enable.log"; \
	exit $$status

# Show that the scan enable check fails on a short shift period and on a cut pin
scan-enable-fault: $(CHECKED_DIR)/final.odb
	@mkdir -p $(CHECK_LOG_DIR)
	sed -E 's/-period 40(\.0*)? /-period 10.0 /' $(SHIFT_SDC_FILE) > $(CHECK_LOG_DIR)/shift_fault.sdc
	SCAN_ENABLE_DB=$(CHECKED_DIR)/final.odb SCAN_ENABLE_FAULT_DB=$(CHECK_LOG_DIR)/scan_enable_cut.odb \
		$(LAYOUT) scripts/scan_enable_fault.tcl > $(CHECK_LOG_DIR)/scan_enable_cut.log 2>&1
	@if cmp -s $(SHIFT_SDC_FILE) $(CHECK_LOG_DIR)/shift_fault.sdc; then \
		echo "scan-enable-fault: the period fault changed nothing"; exit 1; fi
	@for fault in period cut; do \
		database=$(CHECKED_DIR)/final.odb; constraints=$(CHECK_LOG_DIR)/shift_fault.sdc; \
		if [ $$fault = cut ]; then database=$(CHECK_LOG_DIR)/scan_enable_cut.odb; constraints=$(SHIFT_SDC_FILE); fi; \
		if SCAN_ENABLE_DB=$$database SHIFT_SDC_FILE=$$constraints \
				SCAN_ENABLE_REPORT=$(CHECK_LOG_DIR)/scan_enable_$$fault.rpt \
				$(SCAN_ENABLE_RUN) > $(CHECK_LOG_DIR)/scan_enable_$$fault.log 2>&1; then \
			echo "scan-enable-fault: the $$fault fault passed the check"; exit 1; fi; \
		echo "scan-enable-fault: the $$fault fault was caught:"; \
		grep -E "misses|not reached" $(CHECK_LOG_DIR)/scan_enable_$$fault.log | head -3; \
		grep "^scan-enable: FAIL" $(CHECK_LOG_DIR)/scan_enable_$$fault.log || exit 1; \
	done
	@echo "scan-enable-fault: failed as expected"

# Clock gates in the final netlist
clock-gates: $(CHECKED_DIR)/final.v
	@mkdir -p $(CHECK_LOG_DIR)
	@echo "clock-gates: counting the clock gates of $(CHECKED_DIR)/final.v"
	@$(PYTHON_EXE) scripts/clock_gates.py $(CHECKED_DIR)/final.v $(LIB_FILES) > $(CHECK_LOG_DIR)/clock_gates.txt 2>&1; \
		status=$$?; cat $(CHECK_LOG_DIR)/clock_gates.txt; exit $$status

# Show that the count fails on a cut netlist and on one without gates
clock-gates-fault: $(CHECKED_DIR)/final.v
	@mkdir -p $(CHECK_LOG_DIR)
	head -c $$(( $$(stat -c %s $(CHECKED_DIR)/final.v) / 2 )) $(CHECKED_DIR)/final.v > $(CHECK_LOG_DIR)/gates_cut.v
	awk '/^ *sg13g2_[a-z]*gcp_[0-9]+ / { skip = 1 } !skip { print } skip && /\);$$/ { skip = 0 }' \
		$(CHECKED_DIR)/final.v > $(CHECK_LOG_DIR)/gates_none.v
	@for fault in cut none; do \
		if cmp -s $(CHECKED_DIR)/final.v $(CHECK_LOG_DIR)/gates_$$fault.v; then \
			echo "clock-gates-fault: the $$fault fault changed nothing"; exit 1; fi; \
		if $(PYTHON_EXE) scripts/clock_gates.py $(CHECK_LOG_DIR)/gates_$$fault.v $(LIB_FILES) \
				> $(CHECK_LOG_DIR)/clock_gates_$$fault.txt 2>&1; then \
			echo "clock-gates-fault: the $$fault fault passed the count"; exit 1; fi; \
		echo "clock-gates-fault: the $$fault fault was caught:"; \
		grep "FAIL" $(CHECK_LOG_DIR)/clock_gates_$$fault.txt; \
	done
	@echo "clock-gates-fault: failed as expected"

# Scan shift through every chain
$(SCAN_DIR)/cells.v: $(call stamp,$(word 1,$(LIB_FILES)))
	@mkdir -p $(SCAN_DIR)
	$(CELL_MODELS) $(word 1,$(LIB_FILES)) > $@

scan-shift: $(SCAN_DIR)/cells.v $(SCAN_NETLIST)
	SCAN_REPORT=$(RESULTS_DIR)/scan_chains.txt $(PYTHON_EXE) scripts/scan_shift/chains.py $(SCAN_NETLIST) $(SCAN_DIR)/chains.svh
	printf '%s\n' +define+FUNCTIONAL +incdir+$(SCAN_DIR) $(SCAN_MODELS) $(SCAN_NETLIST) \
		scripts/scan_shift/scan_shift_tb.sv > $(SCAN_DIR)/files.f
	$(SIMULATE) scan_shift_tb -f $(SCAN_DIR)/files.f

# Show that the simulation fails on a chain that is cut
scan-shift-fault: $(SCAN_DIR)/cells.v $(SCAN_NETLIST)
	$(PYTHON_EXE) scripts/scan_shift/chains.py $(SCAN_NETLIST) $(SCAN_DIR)/chains.svh $(SCAN_DIR)/cut.v
	printf '%s\n' +define+FUNCTIONAL +incdir+$(SCAN_DIR) $(SCAN_MODELS) $(SCAN_DIR)/cut.v \
		scripts/scan_shift/scan_shift_tb.sv > $(SCAN_DIR)/cut.f
	@if $(SIMULATE) scan_shift_tb -f $(SCAN_DIR)/cut.f; then \
		echo "scan-shift-fault: a cut chain passed"; exit 1; fi
	@echo "scan-shift-fault: failed as expected"
