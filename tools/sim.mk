# Simulator rules for the project's own checks

POPPY ?= poppy

# Cell models from Liberty, and a simulation of a file list: TOP -f FILES
CELL_MODELS = $(GATESYN) models --lib
SIMULATE = $(POPPY) sim --top
SRAM_MODEL_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SRAM_MODELS := $(SRAM_MODEL_DIR)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
               $(SRAM_MODEL_DIR)/RM_IHPSG13_2P_256x16_c2_bm_bist.v \
               $(SRAM_MODEL_DIR)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
XCHECK_SEED ?= 1
# Each grade's own checks take a folder of their own, so that both can run at once
XCHECK_FAULT_DIR = $(BUILD)/xcheck-fault$(GRADE_SUFFIX)

# Four-state check that no control output is unknown after reset
.PHONY: xcheck xcheck-fault
xcheck:
	@echo "xcheck: four-state simulation of the RTL after reset"
	$(POPPY) sim -DFUNCTIONAL $$(cat rtl/sdm_files.f) tb/cells/sg13g2_slgcp_1.v $(SRAM_MODELS) \
	  tb/sdm_xcheck_tb.sv --top sdm_xcheck_tb --seed $(XCHECK_SEED)

# Show that the check fails when a control register loses its reset
xcheck-fault:
	@echo "xcheck-fault: the check must fail on RTL with a lost reset"
	rm -rf $(XCHECK_FAULT_DIR) && mkdir -p $(XCHECK_FAULT_DIR)
	cp -r rtl tb $(XCHECK_FAULT_DIR)/
	patch -d $(XCHECK_FAULT_DIR) -p1 < tests/faults/xcheck_lost_reset.patch
	cd $(XCHECK_FAULT_DIR) && if $(POPPY) sim -DFUNCTIONAL $$(cat rtl/sdm_files.f) tb/cells/sg13g2_slgcp_1.v \
	  $(SRAM_MODELS) tb/sdm_xcheck_tb.sv --top sdm_xcheck_tb --seed $(XCHECK_SEED); then \
	  echo "xcheck-fault: the check passed on a bad input"; exit 1; \
	else echo "xcheck-fault: failed as expected"; fi
