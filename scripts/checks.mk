# Own checks of the finished layout

# Scan shift simulation
SCAN_NETLIST ?= $(RESULTS_DIR)/final.v
SCAN_DIR := $(BUILD)/scan_shift
SRAM_SIM_DIR := $(KIT)/sg13g2_sram/verilog
SCAN_MODELS := $(SCAN_DIR)/cells.v tb/cells/sg13g2_slgcp_1.v \
	$(foreach m,$(SRAMS),$(SRAM_SIM_DIR)/$(m).v) $(SRAM_SIM_DIR)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

.PHONY: insertion-delay insertion-delay-fault scan-shift scan-shift-fault

# Clock insertion delay of the finished layout
insertion-delay: $(RESULTS_DIR)/final.odb
	INSERTION_DB=$(RESULTS_DIR)/final.odb INSERTION_LIMIT=$(INSERTION_LIMIT) \
		INSERTION_SPEF_SLOW=$(RESULTS_DIR)/final_slow.spef INSERTION_SPEF_FAST=$(RESULTS_DIR)/final_fast.spef \
		$(LAYOUT) scripts/insertion_delay.tcl > $(RESULTS_DIR)/insertion_delay.log 2>&1; \
		status=$$?; grep -E "^(insertion|corner|slow|fast)" $(RESULTS_DIR)/insertion_delay.log; exit $$status

# Show that the insertion check fails on a limit that no tree meets
insertion-delay-fault: $(RESULTS_DIR)/final.odb
	@if INSERTION_DB=$(RESULTS_DIR)/final.odb INSERTION_LIMIT=0.5 \
		INSERTION_SPEF_SLOW=$(RESULTS_DIR)/final_slow.spef INSERTION_SPEF_FAST=$(RESULTS_DIR)/final_fast.spef \
		$(LAYOUT) scripts/insertion_delay.tcl > $(RESULTS_DIR)/insertion_delay_fault.log 2>&1; then \
		echo "insertion-delay-fault: a limit of 0.5 ns passed"; exit 1; fi
	@grep -E "FAIL" $(RESULTS_DIR)/insertion_delay_fault.log
	@echo "insertion-delay-fault: failed as expected"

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
