# Clock tree, routing, finish and hand-off stages

# Fast corner views
FAST_LIB_FILES := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
	$(foreach m,$(SRAMS),$(KIT)/sg13g2_sram/lib/$(m)_fast_1p32V_m55C.lib)

# Clock tree and repair
# Gates of up to eight flops drive them from the buffer beside the gate; larger ones get a
# tree of their own, sized down to the slew aim before the taps' trees are balanced
# against them (runs/r14_power_recovery.rst).
CTS_SETUP_MARGIN := 0.2
HOLD_MARGIN := 0.05
SRAM_HOLD_MARGIN := 0.1
INSERTION_LIMIT := 2.7
CTS_GATE_ROOT_CELL := sg13g2_buf_4
CTS_GATE_STRONG_CELL := sg13g2_buf_8
CTS_GATE_DIRECT_FANOUT := 8
CTS_BUFFER_CELLS := sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8
CTS_SIZING_CELLS := sg13g2_buf_4 sg13g2_buf_8
CTS_SLEW_AIM := 0.16
CTS_MAX_SKEW := 0.08
CTS_SPLIT_CELL := sg13g2_buf_8
CTS_TAP_TOLERANCE := 0.02
CTS_DELAY_CELLS := sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8
CTS_PORT_TOLERANCE := 0.04
CTS_PORT_REACH := 100
CTS_PORT_CLOCKS :=

# Routing
ROUTE_LAYER_ADJUSTMENTS := Metal1 0.8 Metal2 0.6 Metal3 0.45 Metal4 0.15 Metal5 0.15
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

# Timing ECO
# Each round of the ECO balances the clock tree on extracted wires and repairs where the
# setup slack is under ECO_SETUP_MARGIN or hold slack under HOLD_MARGIN. A round reroutes
# the nets that it touched, so the next one starts from a fresh extraction. Sign-off's SPEF
# of the routed database may be named here; the ECO extracts its own without it.
ECO_SETUP_MARGIN := 0.3
ECO_SKEW_TOLERANCE := 0.02
ECO_DRIVE_CELLS := sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8
ECO_CLOCK_SLEW_AIM := 0.18
# Clock buffers whose loads pass the aim take the smallest of these that brings them within it
ECO_SLEW_CELLS := sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
ECO_ROUNDS := 2
# Re-hanging in every round but the last (flow/eco.tcl): flops further from the target than
# ECO_SKEW_BAND, port registers further than ECO_PORT_BAND, move to a leaf within
# ECO_REHANG_REACH um whose loads arrive nearer it, or an early one takes a delay buffer.
# The bands hold the skew goals of 0.19 ns and 0.08 ns with room for the routed wires and
# the sign-off command's own extraction.
ECO_SKEW_BAND := 0.07
ECO_PORT_BAND := 0.05
ECO_REHANG_REACH := 80

# Hold repair
# Hold is repaired after the tree, on the global routes and in every ECO round, unless
# these settings leave it to later: HOLD_REPAIR_CTS and HOLD_REPAIR_ROUTE (1 or 0), and
# ECO_HOLD_ROUNDS (all, or last for the last round alone).
HOLD_REPAIR_CTS := 1
HOLD_REPAIR_ROUTE := 1
ECO_HOLD_ROUNDS := all
ECO_SPEF_SLOW ?=
ECO_SPEF_FAST ?=

export ECO_SETUP_MARGIN ECO_SKEW_TOLERANCE ECO_DRIVE_CELLS ECO_CLOCK_SLEW_AIM ECO_SLEW_CELLS FAST_LIB_FILES CTS_SETUP_MARGIN CTS_GATE_ROOT_CELL CTS_GATE_DIRECT_FANOUT CTS_GATE_STRONG_CELL CTS_SLEW_AIM CTS_BUFFER_CELLS \
	CTS_SIZING_CELLS CTS_MAX_SKEW CTS_SPLIT_CELL CTS_TAP_TOLERANCE CTS_DELAY_CELLS CTS_PORT_TOLERANCE CTS_PORT_REACH CTS_PORT_CLOCKS HOLD_MARGIN SRAM_HOLD_MARGIN ROUTE_LAYER_ADJUSTMENTS ROUTE_SETUP_MARGIN \
	ANTENNA_ITERATIONS ANTENNA_RATIO_MARGIN FILL_CELLS RCX_RULES GDS_LAYER_MAP GDS_FILES \
	ECO_SPEF_SLOW ECO_SPEF_FAST HOLD_REPAIR_CTS HOLD_REPAIR_ROUTE ECO_HOLD_ROUNDS ECO_ROUNDS ECO_SKEW_BAND ECO_PORT_BAND ECO_REHANG_REACH

.PHONY: cts route eco finish gds

# Settings of each stage
$(STAMPS)/cts.settings: SETTINGS = $(FAST_LIB_FILES) $(CTS_SETUP_MARGIN) $(HOLD_MARGIN) $(SRAM_HOLD_MARGIN) \
	$(INSERTION_LIMIT) $(LLR_EAST_GAP) $(CTS_GATE_ROOT_CELL) $(CTS_GATE_DIRECT_FANOUT) $(CTS_GATE_STRONG_CELL) $(CTS_SLEW_AIM) $(CTS_BUFFER_CELLS) \
	$(CTS_SIZING_CELLS) $(CTS_MAX_SKEW) $(CTS_SPLIT_CELL) $(CTS_TAP_TOLERANCE) $(CTS_DELAY_CELLS) $(CTS_PORT_TOLERANCE) $(CTS_PORT_REACH) \
	$(HOLD_REPAIR_CTS) $(CTS_PORT_CLOCKS)
$(STAMPS)/route.settings: SETTINGS = $(ROUTE_LAYER_ADJUSTMENTS) $(ROUTE_SETUP_MARGIN) $(HOLD_MARGIN) \
	$(SRAM_HOLD_MARGIN) $(ANTENNA_ITERATIONS) $(ANTENNA_RATIO_MARGIN) $(RCX_RULES) $(HOLD_REPAIR_ROUTE)
$(STAMPS)/eco.settings: SETTINGS = $(ECO_SKEW_BAND) $(ECO_PORT_BAND) $(ECO_REHANG_REACH) $(ECO_HOLD_ROUNDS) $(ECO_ROUNDS) $(ECO_SETUP_MARGIN) $(ECO_SKEW_TOLERANCE) $(ECO_DRIVE_CELLS) $(ECO_CLOCK_SLEW_AIM) $(ECO_SLEW_CELLS) $(HOLD_MARGIN) $(SRAM_HOLD_MARGIN) $(ECO_SPEF_SLOW) $(ECO_SPEF_FAST)
$(STAMPS)/finish.settings: SETTINGS = $(FILL_CELLS) $(RCX_RULES) $(FINISH_FROM) $(FINISH_FILL)

# Clock tree
cts: $(RESULTS_DIR)/4_cts.odb

$(RESULTS_DIR)/4_cts.odb: $(call stamp,$(RESULTS_DIR)/3_place.odb flow/cts.tcl $(SDC_FILE) $(SHIFT_SDC_FILE)) $(STAMPS)/cts.settings
	$(LAYOUT) flow/cts.tcl > $(RESULTS_DIR)/4_cts.log 2>&1 || (tail -20 $(RESULTS_DIR)/4_cts.log; exit 1)
	@grep "^cts:" $(RESULTS_DIR)/4_cts.log

# Routing
route: $(RESULTS_DIR)/5_route.odb

$(RESULTS_DIR)/5_route.odb: $(call stamp,$(RESULTS_DIR)/4_cts.odb flow/route.tcl $(SDC_FILE) $(SHIFT_SDC_FILE)) $(STAMPS)/route.settings
	$(LAYOUT) flow/route.tcl > $(RESULTS_DIR)/5_route.log 2>&1 || (tail -20 $(RESULTS_DIR)/5_route.log; exit 1)
	@grep "^route:" $(RESULTS_DIR)/5_route.log

# Timing ECO on the routed database
eco: $(RESULTS_DIR)/eco.odb

$(RESULTS_DIR)/eco.odb: $(call stamp,$(RESULTS_DIR)/5_route.odb flow/eco.tcl flow/extract.tcl flow/via_resistance.tcl $(SDC_FILE) $(SHIFT_SDC_FILE)) \
		$(STAMPS)/eco.settings
	cp $(RESULTS_DIR)/5_route.odb $(RESULTS_DIR)/eco_0.odb
	for round in $$(seq 1 $(ECO_ROUNDS)); do \
		before=$(RESULTS_DIR)/eco_$$((round - 1)).odb; \
		EXTRACT_DB=$$before EXTRACT_PREFIX=$(RESULTS_DIR)/eco_$$round $(LAYOUT) flow/extract.tcl \
			> $(RESULTS_DIR)/eco_extract_$$round.log 2>&1 || { tail -20 $(RESULTS_DIR)/eco_extract_$$round.log; exit 1; }; \
		ECO_ROUND=$$round ECO_INPUT=$$before ECO_OUTPUT=$(RESULTS_DIR)/eco_$$round.odb \
			ECO_SPEF_SLOW=$(or $(ECO_SPEF_SLOW),$(RESULTS_DIR)/eco_$${round}_slow.spef) \
			ECO_SPEF_FAST=$(or $(ECO_SPEF_FAST),$(RESULTS_DIR)/eco_$${round}_fast.spef) \
			$(LAYOUT) flow/eco.tcl > $(RESULTS_DIR)/eco_$$round.log 2>&1 || { tail -20 $(RESULTS_DIR)/eco_$$round.log; exit 1; }; \
		grep "^eco:" $(RESULTS_DIR)/eco_$$round.log | sed "s/^eco:/eco: round $$round,/"; \
	done
	cp $(RESULTS_DIR)/eco_$(ECO_ROUNDS).odb $@

# Fill, final database, netlist and parasitics
# The final database is the timing ECO's, or the hold trim's where a grade names it.
# FINISH_FROM = metal_eco finishes a metal-only change on a base layout instead
# (flow/metal_eco.mk), which keeps the base's fill. FINISH_FILL is read when it is used,
# because a make started by this one takes FINISH_FROM from the environment.
FINISH_FROM ?= eco
FINISH_FILL = $(if $(filter metal_eco,$(FINISH_FROM)),0,1)
export FINISH_FROM FINISH_FILL

finish: $(RESULTS_DIR)/final.odb

$(RESULTS_DIR)/final.odb: $(call stamp,$(RESULTS_DIR)/$(FINISH_FROM).odb flow/finish.tcl flow/via_resistance.tcl $(SDC_FILE) $(SHIFT_SDC_FILE)) $(STAMPS)/finish.settings
	$(LAYOUT) flow/finish.tcl > $(RESULTS_DIR)/final.log 2>&1 || (tail -20 $(RESULTS_DIR)/final.log; exit 1)
	@grep "^finish:" $(RESULTS_DIR)/final.log

$(RESULTS_DIR)/final.def $(RESULTS_DIR)/final.v $(RESULTS_DIR)/final_slow.spef $(RESULTS_DIR)/final_fast.spef: \
	$(RESULTS_DIR)/final.odb ;

# Layout stream
gds: $(RESULTS_DIR)/final.gds

$(RESULTS_DIR)/final.gds: $(call stamp,$(RESULTS_DIR)/final.odb flow/gds.py)
	$(PYTHON_EXE) flow/gds.py > $(RESULTS_DIR)/gds.log 2>&1 || (tail -20 $(RESULTS_DIR)/gds.log; exit 1)
	@grep "^gds:" $(RESULTS_DIR)/gds.log

# Global routing alone, to judge a floorplan or placement change
.PHONY: global-route
global-route: $(RESULTS_DIR)/4_cts.odb $(STAMPS)/route.settings
	ROUTE_GLOBAL_ONLY=1 $(LAYOUT) flow/route.tcl > $(RESULTS_DIR)/5_global_route.log 2>&1 || \
		(tail -20 $(RESULTS_DIR)/5_global_route.log; exit 1)
	@grep -E "GRT-9010|GRT-9011|^route:" $(RESULTS_DIR)/5_global_route.log

# Congestion map of the clock tree database
# The viewer's global router fills the heat map, and the edges that the flow's own global
# route left over capacity are marked white.
$(RESULTS_DIR)/4_cts.def: $(RESULTS_DIR)/4_cts.odb ;
$(RESULTS_DIR)/5_route_congestion.rpt: $(RESULTS_DIR)/5_route.odb ;

$(RESULTS_DIR)/congestion.png: $(RESULTS_DIR)/4_cts.def $(RESULTS_DIR)/5_route_congestion.rpt flow/congestion_map.tcl flow/congestion_map.py
	MAP_DEF=$(RESULTS_DIR)/4_cts.def MAP_TABLE=$(RESULTS_DIR)/congestion.csv QT_QPA_PLATFORM=offscreen \
		openroad -no_init -no_splash -gui -exit flow/congestion_map.tcl > $(RESULTS_DIR)/congestion.log 2>&1
	$(PYTHON_EXE) flow/congestion_map.py $(RESULTS_DIR)/congestion.csv $(RESULTS_DIR)/4_cts.def \
		$(RESULTS_DIR)/5_route_congestion.rpt $@ $(ADDITIONAL_LEFS)

.PHONY: congestion-map
congestion-map: $(RESULTS_DIR)/congestion.png

# Maps of a trial
# The floorplan, the placement density and the global-route congestion of a layout folder
# (MAPS_DIR, by default the grade's), drawn from the files that the stages left and not
# rebuilt, so that a copy of a trial's folder can be drawn as it stands. The density map takes
# the congestion map's colours, from 40% (cyan) to 100% (red), with the macros grey.
MAPS_DIR ?= $(RESULTS_DIR)
MAP_PICTURE = $(PYTHON_EXE) flow/congestion_map.py

.PHONY: maps
maps:
	@for file in 2_1_floorplan.def place.def 4_cts.def 5_route_congestion.rpt; do \
		test -s $(MAPS_DIR)/$$file || [ $$file = 5_route_congestion.rpt -a -f $(MAPS_DIR)/$$file ] || \
		{ echo "maps: no $(MAPS_DIR)/$$file"; exit 1; }; done
	PICTURE_STAGE=2_1_floorplan RESULTS_DIR=$(MAPS_DIR) QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit \
		flow/picture.tcl > $(MAPS_DIR)/picture_2_1_floorplan.log 2>&1
	MAP_DEF=$(MAPS_DIR)/place.def MAP_TABLE=$(MAPS_DIR)/density.csv QT_QPA_PLATFORM=offscreen \
		openroad -no_init -no_splash -gui -exit flow/density_map.tcl > $(MAPS_DIR)/density.log 2>&1
	$(MAP_PICTURE) $(MAPS_DIR)/density.csv $(MAPS_DIR)/place.def /dev/null $(MAPS_DIR)/density.png $(ADDITIONAL_LEFS)
	MAP_DEF=$(MAPS_DIR)/4_cts.def MAP_TABLE=$(MAPS_DIR)/congestion_global.csv QT_QPA_PLATFORM=offscreen \
		openroad -no_init -no_splash -gui -exit flow/congestion_map.tcl > $(MAPS_DIR)/congestion_global.log 2>&1
	$(MAP_PICTURE) $(MAPS_DIR)/congestion_global.csv $(MAPS_DIR)/4_cts.def $(MAPS_DIR)/5_route_congestion.rpt \
		$(MAPS_DIR)/congestion_global.png $(ADDITIONAL_LEFS)

# Power estimate of a trial
# The timer's power at the typical corner, with the workload's activity from a sign-off
# run's activity file on every pin that this layout shares with that run. It compares
# trials at one stage; the goal itself is the sign-off command's figure. The open timer
# runs it, because its figures are the sign-off command's on the same files.
TYP_LIB_FILES := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	$(foreach m,$(SRAMS),$(KIT)/sg13g2_sram/lib/$(m)_typ_1p20V_25C.lib)
POWER_STAGE ?= 4_cts
POWER_ACTIVITY ?= $(SIGNOFF_OUT)/activity/activity.tcl
POWER_SPEF ?=

.PHONY: power-estimate
power-estimate: $(RESULTS_DIR)/$(POWER_STAGE).def
	POWER_LIBS="$(TYP_LIB_FILES)" POWER_DEF=$< POWER_ACTIVITY=$(POWER_ACTIVITY) POWER_SPEF=$(POWER_SPEF) \
		POWER_REPORT=$(RESULTS_DIR)/power_$(POWER_STAGE).rpt \
		openroad -no_init -no_splash -threads $(NUM_THREADS) -exit scripts/power_estimate.tcl \
		> $(RESULTS_DIR)/power_$(POWER_STAGE).log 2>&1 || (tail -20 $(RESULTS_DIR)/power_$(POWER_STAGE).log; exit 1)
	@grep "^power:" $(RESULTS_DIR)/power_$(POWER_STAGE).log

# Skew by group of a trial
# The flops' arrivals by tap, gate and stage, on the stage's own wires (SPEF, or the
# placement estimate where none is named).
SKEW_STAGE ?= 4_cts
SKEW_SPEF ?=

.PHONY: skew-report
skew-report: $(RESULTS_DIR)/$(SKEW_STAGE).odb
	SKEW_DB=$< SKEW_SPEF=$(SKEW_SPEF) SKEW_SINKS=$(RESULTS_DIR)/skew_$(SKEW_STAGE).tsv $(LAYOUT) scripts/skew_report.tcl \
		> $(RESULTS_DIR)/skew_$(SKEW_STAGE).log 2>&1 || (tail -20 $(RESULTS_DIR)/skew_$(SKEW_STAGE).log; exit 1)
	@grep "^skew:" $(RESULTS_DIR)/skew_$(SKEW_STAGE).log

# Setup timing profile of a stage
# PROFILE_STAGE is place, cts, global_route (routed afresh from the clock tree stage) or
# final (the finished layout's extraction). The report gives WNS, TNS, failing endpoints,
# a histogram by slack, the failing paths by unit and the worst paths split into clock,
# cells and wires (scripts/timing_profile.py).
PROFILE_STAGE ?= final
PROFILE_DB = $(RESULTS_DIR)/$(if $(filter place,$(PROFILE_STAGE)),3_place,$(if $(filter cts global_route,$(PROFILE_STAGE)),4_cts,final)).odb
PROFILE_OUT = $(RESULTS_DIR)/profile_$(PROFILE_STAGE)

.PHONY: timing-profile
timing-profile: $(PROFILE_DB)
	PROFILE_STAGE=$(PROFILE_STAGE) PROFILE_DB=$(PROFILE_DB) PROFILE_SPEF=$(RESULTS_DIR)/final_slow.spef \
		PROFILE_OUT=$(PROFILE_OUT) $(LAYOUT) scripts/timing_profile.tcl > $(PROFILE_OUT).log 2>&1 \
		|| (tail -20 $(PROFILE_OUT).log; exit 1)
	$(PYTHON_EXE) scripts/timing_profile.py $(PROFILE_OUT) $(PROFILE_STAGE) $(PROFILE_OUT).rpt
	@head -1 $(PROFILE_OUT).rpt
