# Metal-only change on release 1.1

# Base
# Release 1.1's final database is rebuilt from its commit at its own thread count, in a
# checkout of its own. The variables that this Makefile exports are taken out of the
# environment so that the base build sees its own settings alone.
BASE_COMMIT := 8fa1849d1189bd38b6f8d06aafeae89e756dfd18
BASE_THREADS := 8
BASE_DIR := $(BUILD)/base
BASE_RESULTS := $(BASE_DIR)/build/sdm
BASE_UNSET := RESULTS_DIR NETLIST PYTHON_EXE ECO_SPEF_SLOW ECO_SPEF_FAST MAKEFLAGS MFLAGS MAKEOVERRIDES MAKELEVEL

# ECO stage
# An inverter pair of the spares drives at most this much wire, which keeps the slow
# corner's slew inside the transition limit.
ECO_REPEATER_SPAN := 300
export ECO_REPEATER_SPAN

.PHONY: base metal-eco

base: $(BASE_RESULTS)/final.odb

$(BASE_DIR)/commit: FORCE
	@mkdir -p $(@D)
	@echo $(BASE_COMMIT) $(BASE_THREADS) | cmp -s - $@ 2>/dev/null || echo $(BASE_COMMIT) $(BASE_THREADS) > $@

$(BASE_RESULTS)/final.odb: $(BASE_DIR)/commit
	rm -rf $(BASE_DIR)/src $(BASE_DIR)/build
	mkdir -p $(BASE_DIR)/src
	git archive $(BASE_COMMIT) | tar -x -C $(BASE_DIR)/src
	cd $(BASE_DIR)/src && env $(addprefix -u ,$(BASE_UNSET)) $(MAKE) BUILD=$(abspath $(BASE_DIR)/build) \
		NUM_THREADS=$(BASE_THREADS) gds > $(abspath $(BASE_DIR))/make.log 2>&1 || (tail -20 $(BASE_DIR)/make.log; exit 1)
	@grep -E "^(finish|gds):" $(BASE_DIR)/make.log

$(BASE_RESULTS)/final.v $(BASE_RESULTS)/final.def $(BASE_RESULTS)/final.gds: $(BASE_RESULTS)/final.odb ;

# Decode nets of the change
$(RESULTS_DIR)/eco_nets.tcl: $(call stamp,$(BASE_RESULTS)/final.v flow/eco_nets.py)
	@mkdir -p $(@D)
	$(PYTHON_EXE) flow/eco_nets.py $(BASE_RESULTS)/final.v $(word 1,$(LIB_FILES)) $@ > $(RESULTS_DIR)/eco_nets.log 2>&1 \
		|| (cat $(RESULTS_DIR)/eco_nets.log; exit 1)
	@grep "is " $(RESULTS_DIR)/eco_nets.log

# Spare cells, connections and routing
$(STAMPS)/metal_eco.settings: SETTINGS = $(FAST_LIB_FILES) $(ECO_REPEATER_SPAN) $(ROUTE_LAYER_ADJUSTMENTS) \
	$(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(SCAN_CHAINS)

metal-eco: $(RESULTS_DIR)/metal_eco.odb

$(RESULTS_DIR)/metal_eco.odb: $(call stamp,$(BASE_RESULTS)/final.odb $(RESULTS_DIR)/eco_nets.tcl flow/eco_metal.tcl \
		$(SDC_FILE) $(SHIFT_SDC_FILE)) $(STAMPS)/metal_eco.settings
	ECO_BASE_DB=$(BASE_RESULTS)/final.odb ECO_NETS=$(RESULTS_DIR)/eco_nets.tcl $(LAYOUT) flow/eco_metal.tcl \
		> $(RESULTS_DIR)/metal_eco.log 2>&1 || (tail -20 $(RESULTS_DIR)/metal_eco.log; exit 1)
	@grep "^eco:" $(RESULTS_DIR)/metal_eco.log

# Mask list against the base
MASK_BASE_GDS := $(BASE_RESULTS)/final.gds

# Timing of the change's paths
# Every spare in use is timed at each corner and mode, one session each, on the final
# parasitics; the fault target moves the llr_ready budget past the period, which must fail.
ECO_PATHS_SLEW_LIMIT := 0.64
ECO_PATHS_RUNS := slow:func fast:func slow:shift fast:shift

define eco_paths_run
ECO_PATHS_DB=$(RESULTS_DIR)/final.odb ECO_PATHS_CORNER=$(1) ECO_PATHS_MODE=$(2) \
	ECO_PATHS_LIBS="$$([ $(1) = slow ] && echo $(LIB_FILES) || echo $(FAST_LIB_FILES))" \
	ECO_PATHS_SDC=$(3) ECO_PATHS_SPEF=$(RESULTS_DIR)/final_$(1).spef ECO_PATHS_SLEW_LIMIT=$(ECO_PATHS_SLEW_LIMIT) \
	ECO_PATHS_REPORT=$(4) $(LAYOUT) scripts/eco_paths.tcl > $(basename $(4)).log 2>&1
endef

.PHONY: eco-paths eco-paths-fault
eco-paths: $(RESULTS_DIR)/final.odb
	@status=0; for run in $(ECO_PATHS_RUNS); do \
		corner=$${run%:*}; mode=$${run#*:}; sdc=$(SDC_FILE); [ $$mode = shift ] && sdc=$(SHIFT_SDC_FILE); \
		$(call eco_paths_run,$$corner,$$mode,$$sdc,$(RESULTS_DIR)/eco_paths_$${corner}_$$mode.rpt) || status=1; \
		grep "^eco-paths:" $(RESULTS_DIR)/eco_paths_$${corner}_$$mode.log | grep -v "^eco-paths: build"; \
	done; exit $$status

eco-paths-fault: $(RESULTS_DIR)/final.odb
	sed -E 's/-max 3.75 (\[get_ports llr_ready\])/-max 7.0 \1/' $(SDC_FILE) > $(RESULTS_DIR)/eco_paths_fault.sdc
	@if cmp -s $(SDC_FILE) $(RESULTS_DIR)/eco_paths_fault.sdc; then echo "eco-paths-fault: the fault changed nothing"; exit 1; fi
	@if $(call eco_paths_run,slow,func,$(RESULTS_DIR)/eco_paths_fault.sdc,$(RESULTS_DIR)/eco_paths_fault.rpt); then \
		echo "eco-paths-fault: a late llr_ready passed"; exit 1; fi
	@grep "FAIL" $(RESULTS_DIR)/eco_paths_fault.log
	@echo "eco-paths-fault: failed as expected"
