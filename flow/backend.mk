# Clock tree, routing, finish and hand-off stages

# Fast corner views
FAST_LIB_FILES := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
	$(foreach m,$(SRAMS),$(KIT)/sg13g2_sram/lib/$(m)_fast_1p32V_m55C.lib)

# Clock tree and repair
CTS_SETUP_MARGIN := 0.2
HOLD_MARGIN := 0.05
SRAM_HOLD_MARGIN := 0.1
INSERTION_LIMIT := 2.7

# Routing
ROUTE_SETUP_MARGIN := 0.05
ANTENNA_ITERATIONS := 5
ANTENNA_RATIO_MARGIN := 30

# Finish
FILL_CELLS := sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
RCX_RULES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

# Layout stream
GDS_LAYER_MAP := $(PLATFORM_DIR)/sg13g2.map
GDS_FILES := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds \
	$(foreach m,$(SRAMS),$(KIT)/sg13g2_sram/gds/$(m).gds)
PYTHON_EXE ?= python3

# Hand-off views
HANDOFF_DIR := $(BUILD)/handoff

# Timing ECO
# Sign-off's SPEF of the routed database may be named here; the ECO extracts its own without it.
ECO_SPEF_SLOW ?=
ECO_SPEF_FAST ?=

# Scan shift simulation
SCAN_NETLIST ?= $(RESULTS_DIR)/final.v
SCAN_DIR := $(BUILD)/scan_shift
SRAM_SIM_DIR := $(KIT)/sg13g2_sram/verilog
SCAN_MODELS := $(SCAN_DIR)/cells.v tb/cells/sg13g2_slgcp_1.v \
	$(foreach m,$(SRAMS),$(SRAM_SIM_DIR)/$(m).v) $(SRAM_SIM_DIR)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

export FAST_LIB_FILES CTS_SETUP_MARGIN HOLD_MARGIN SRAM_HOLD_MARGIN ROUTE_SETUP_MARGIN \
	ANTENNA_ITERATIONS ANTENNA_RATIO_MARGIN FILL_CELLS RCX_RULES GDS_LAYER_MAP GDS_FILES HANDOFF_DIR \
	ECO_SPEF_SLOW ECO_SPEF_FAST

.PHONY: cts route eco finish gds handoff insertion-delay insertion-delay-fault scan-shift scan-shift-fault

# Clock tree
cts: $(RESULTS_DIR)/4_cts.odb

$(RESULTS_DIR)/4_cts.odb: $(call stamp,$(RESULTS_DIR)/3_place.odb flow/cts.tcl $(SDC_FILE) $(SHIFT_SDC_FILE))
	$(LAYOUT) flow/cts.tcl > $(RESULTS_DIR)/4_cts.log 2>&1 || (tail -20 $(RESULTS_DIR)/4_cts.log; exit 1)
	@grep "^cts:" $(RESULTS_DIR)/4_cts.log

# Routing
route: $(RESULTS_DIR)/5_route.odb

$(RESULTS_DIR)/5_route.odb: $(call stamp,$(RESULTS_DIR)/4_cts.odb flow/route.tcl $(SDC_FILE) $(SHIFT_SDC_FILE))
	$(LAYOUT) flow/route.tcl > $(RESULTS_DIR)/5_route.log 2>&1 || (tail -20 $(RESULTS_DIR)/5_route.log; exit 1)
	@grep "^route:" $(RESULTS_DIR)/5_route.log

# Timing ECO on the routed database
eco: $(RESULTS_DIR)/eco.odb

$(RESULTS_DIR)/eco.odb: $(call stamp,$(RESULTS_DIR)/5_route.odb flow/eco.tcl $(SDC_FILE) $(SHIFT_SDC_FILE))
	$(LAYOUT) flow/eco.tcl > $(RESULTS_DIR)/eco.log 2>&1 || (tail -20 $(RESULTS_DIR)/eco.log; exit 1)
	@grep "^eco:" $(RESULTS_DIR)/eco.log

# Fill, final database, netlist and parasitics
finish: $(RESULTS_DIR)/final.odb

$(RESULTS_DIR)/final.odb: $(call stamp,$(RESULTS_DIR)/eco.odb flow/finish.tcl $(SDC_FILE) $(SHIFT_SDC_FILE))
	$(LAYOUT) flow/finish.tcl > $(RESULTS_DIR)/final.log 2>&1 || (tail -20 $(RESULTS_DIR)/final.log; exit 1)
	@grep "^finish:" $(RESULTS_DIR)/final.log

$(RESULTS_DIR)/final.def $(RESULTS_DIR)/final.v $(RESULTS_DIR)/final_slow.spef $(RESULTS_DIR)/final_fast.spef: \
	$(RESULTS_DIR)/final.odb ;

# Layout stream
gds: $(RESULTS_DIR)/final.gds

$(RESULTS_DIR)/final.gds: $(call stamp,$(RESULTS_DIR)/final.odb flow/gds.py)
	$(PYTHON_EXE) flow/gds.py > $(RESULTS_DIR)/gds.log 2>&1 || (tail -20 $(RESULTS_DIR)/gds.log; exit 1)
	@grep "^gds:" $(RESULTS_DIR)/gds.log

# Hand-off views, one session a corner
handoff: $(HANDOFF_DIR)/sdm.lef

$(HANDOFF_DIR)/sdm.lef: $(call stamp,$(RESULTS_DIR)/final.odb flow/handoff.tcl $(SDC_FILE))
	@mkdir -p $(HANDOFF_DIR)
	HANDOFF_CORNER=fast $(LAYOUT) flow/handoff.tcl > $(HANDOFF_DIR)/fast.log 2>&1 || (tail -20 $(HANDOFF_DIR)/fast.log; exit 1)
	HANDOFF_CORNER=slow $(LAYOUT) flow/handoff.tcl > $(HANDOFF_DIR)/slow.log 2>&1 || (tail -20 $(HANDOFF_DIR)/slow.log; exit 1)
	@grep -h "^handoff:" $(HANDOFF_DIR)/fast.log $(HANDOFF_DIR)/slow.log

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
