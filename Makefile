# Demapper build

SHELL := /bin/bash
.DELETE_ON_ERROR:

NUM_THREADS ?= 8
DESIGN_NAME := sdm
BUILD ?= build

# Speed grade
# GRADE selects the grade that make builds and signs off: 133 (the default, core_clk at
# 7.5 ns), 150 (6.666 ns) or compact (the 133 MHz block in the compact derivative's outline). It names the sign-off configuration, the design description,
# the build folders and the grade's own settings in flow/grade_GRADE.mk, and it reaches the
# constraints as SDM_GRADE. The 133 MHz grade keeps the folders of earlier releases.
GRADE ?= 133
ifeq ($(GRADE),133)
CONFIG_NAME := sdm
DESIGN_DESCRIPTION := design.json
GRADE_SUFFIX :=
GOAL_FULL_RATE_MW := 66.0
else ifeq ($(GRADE),150)
CONFIG_NAME := sdm_150
DESIGN_DESCRIPTION := design_150.json
GRADE_SUFFIX := _150
GOAL_FULL_RATE_MW := 75.0
else ifeq ($(GRADE),compact)
# The compact derivative: the 133 MHz block in a smaller outline (doc/plan.rst, Compact
# derivative), with its own outline, pin table and placement in flow/grade_compact.mk
CONFIG_NAME := sdm_compact
DESIGN_DESCRIPTION := design.json
GRADE_SUFFIX := _compact
GOAL_FULL_RATE_MW := 66.0
else
$(error GRADE must be 133, 150 or compact, not $(GRADE))
endif
SDM_GRADE := $(if $(filter compact,$(GRADE)),133,$(GRADE))
SIGNOFF_CONFIG := signoff/$(CONFIG_NAME).toml
SIGNOFF_OUT := $(BUILD)/signoff/$(CONFIG_NAME)
export SDM_GRADE

RESULTS_DIR ?= $(BUILD)/$(CONFIG_NAME)
STAMPS := $(BUILD)/stamps$(GRADE_SUFFIX)
FILE_LIST ?= rtl/sdm_files.f

include tools/tools.mk

# Kit
# Standard cells come from the flow platform's copy of the kit, which sign-off reads too.
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
SC_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
SRAMS := RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist
ADDITIONAL_LEFS := $(foreach m,$(SRAMS),$(KIT)/sg13g2_sram/lef/$(m).lef)
LIB_FILES := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(foreach m,$(SRAMS),$(KIT)/sg13g2_sram/lib/$(m)_slow_1p08V_125C.lib)

# Constraints
SDC_FILE := constraints/func.sdc
SHIFT_SDC_FILE := constraints/shift.sdc

# Floorplan
CORE_UTILIZATION := 53
CORE_ASPECT_RATIO := 1.4
CORE_MARGIN := 11.5
# Outline fixed at RTL freeze, as derived from that synthesis (1,772.16 x 1,258.74 um core)
CORE_SITES := 3692
CORE_ROWS := 333
MACRO_HALO := 20
LLR_CHANNEL := 140
LLR_EAST_GAP := 20
SOUTH_GAP := 260
MACRO_INPUT_FIFO := u_sym_sram.*
MACRO_LLR_HIGH := u_llr_high_sram.*
MACRO_LLR_LOW := u_llr_low_sram.*
MACRO_POINT_STATE := u_point_sram.*
MACRO_HIT_COUNTS := u_hits_sram.*
# Pins stand where release 1.0 put them, as the extract of its abstract gives them.
PIN_TABLE := flow/pin_table.txt

# Scan
SCAN_TWINS := sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2 \
	sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2
SCAN_CHAINS := 8
SCAN_LOCKUP_CELL := sg13g2_dllrq_1
# The database escapes the brackets of register names, so the patterns match a backslash
# and a bracket there.
SCAN_FIRST_STAGES := *_sync.meta* *_reset*.stage\\\[0\\\]*
SCAN_ENABLE_LEAF_CELL := sg13g2_buf_4
SCAN_ENABLE_BRANCH_CELL := sg13g2_buf_8

# Power grid
PDN_M5_WIDTH := 1.2
PDN_M5_PITCH := 75.6
PDN_TM1_WIDTH := 2.2
PDN_TM1_PITCH := 75.6
PDN_SRAM_M5_WIDTH := 2.0
PDN_SRAM_M5_PITCH := 20.0

# Placement and routing layers
MIN_ROUTING_LAYER := Metal1
MAX_ROUTING_LAYER := Metal5
PLACE_DENSITY := 0.55
PLACE_ROUTABILITY_DRIVEN := 0
PLACE_ROUTABILITY_TARGET :=
PLACE_SKIP_IO := 1
PLACE_PADDING_CELLS := u_regfile.*
PLACE_PADDING_SITES := 1
PLACE_SLEW_MARGIN := 10

# Spare cells
SPARE_PITCH := 150
SPARE_GROUP := sg13g2_inv_2 sg13g2_inv_2 sg13g2_nand2_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_nor2_1 \
	sg13g2_a21oi_1 sg13g2_mux2_1 sg13g2_sdfrbpq_1
SPARE_TIE_LOW := sg13g2_tielo
SPARE_TIE_HIGH := sg13g2_tiehi
SPARE_TIE_FANOUT := 8

DONT_USE_CELLS := sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_antennanp

export DESIGN_NAME RESULTS_DIR NUM_THREADS PLATFORM_DIR TECH_LEF SC_LEF ADDITIONAL_LEFS LIB_FILES \
	SDC_FILE SHIFT_SDC_FILE CORE_UTILIZATION CORE_ASPECT_RATIO CORE_MARGIN CORE_SITES CORE_ROWS MACRO_HALO LLR_CHANNEL LLR_EAST_GAP \
	SOUTH_GAP MACRO_INPUT_FIFO MACRO_LLR_HIGH MACRO_LLR_LOW MACRO_POINT_STATE MACRO_HIT_COUNTS \
	PIN_TABLE SCAN_TWINS SCAN_CHAINS SCAN_LOCKUP_CELL SCAN_FIRST_STAGES \
	SCAN_ENABLE_LEAF_CELL SCAN_ENABLE_BRANCH_CELL \
	PDN_M5_WIDTH PDN_M5_PITCH PDN_TM1_WIDTH PDN_TM1_PITCH PDN_SRAM_M5_WIDTH PDN_SRAM_M5_PITCH \
	MIN_ROUTING_LAYER MAX_ROUTING_LAYER PLACE_DENSITY PLACE_ROUTABILITY_DRIVEN PLACE_ROUTABILITY_TARGET PLACE_SKIP_IO PLACE_PADDING_CELLS PLACE_PADDING_SITES \
	DONT_USE_CELLS PLACE_SLEW_MARGIN SPARE_PITCH SPARE_GROUP SPARE_TIE_LOW SPARE_TIE_HIGH SPARE_TIE_FANOUT

# Content stamps
# A stage depends on the checksums of its inputs, so that it runs again only when their
# content changes; each checksum file is rewritten only when the sum differs.
stamp = $(patsubst %,$(STAMPS)/%.md5,$(1))

$(STAMPS)/%.md5: % FORCE
	@mkdir -p $(@D)
	@md5sum $< | cmp -s - $@ 2>/dev/null || md5sum $< > $@

# Settings stamps
# Each stage also depends on a file of its settings, rewritten only when they change.
$(STAMPS)/%.settings: FORCE
	@mkdir -p $(@D)
	@echo '$(SETTINGS)' | cmp -s - $@ 2>/dev/null || echo '$(SETTINGS)' > $@

$(STAMPS)/synth.settings: SETTINGS = $(LIB_FILES) $(TECH_LEF) $(SC_LEF) $(NUM_THREADS)
$(STAMPS)/floorplan.settings: SETTINGS = $(ADDITIONAL_LEFS) $(CORE_UTILIZATION) $(CORE_ASPECT_RATIO) \
	$(CORE_MARGIN) $(CORE_SITES) $(CORE_ROWS) $(MACRO_HALO) $(LLR_CHANNEL) $(LLR_EAST_GAP) $(SOUTH_GAP) $(MACRO_INPUT_FIFO) $(MACRO_LLR_HIGH) \
	$(MACRO_LLR_LOW) $(MACRO_POINT_STATE) $(MACRO_HIT_COUNTS) $(SCAN_TWINS) $(PIN_TABLE)
$(STAMPS)/scan.settings: SETTINGS = $(SCAN_TWINS)
$(STAMPS)/pdn.settings: SETTINGS = $(PDN_M5_WIDTH) $(PDN_M5_PITCH) $(PDN_TM1_WIDTH) $(PDN_TM1_PITCH) \
	$(PDN_SRAM_M5_WIDTH) $(PDN_SRAM_M5_PITCH)
$(STAMPS)/place.settings: SETTINGS = $(SCAN_CHAINS) $(SCAN_LOCKUP_CELL) $(SCAN_FIRST_STAGES) \
	$(SCAN_ENABLE_LEAF_CELL) $(SCAN_ENABLE_BRANCH_CELL) \
	$(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(PLACE_DENSITY) $(PLACE_ROUTABILITY_DRIVEN) $(PLACE_ROUTABILITY_TARGET) $(PLACE_SKIP_IO) $(PLACE_PADDING_CELLS) $(PLACE_PADDING_SITES) \
	$(DONT_USE_CELLS) $(PLACE_SLEW_MARGIN) $(SPARE_PITCH) $(SPARE_GROUP) $(SPARE_TIE_LOW) $(SPARE_TIE_HIGH) $(SPARE_TIE_FANOUT)

.PHONY: FORCE
FORCE:

RTL_FILES := $(shell sed -e 's@//.*@@' -e 's@\#.*@@' $(FILE_LIST) 2>/dev/null)

.PHONY: all synth floorplan scan pdn place ci-flow check-floorplan check-floorplan-fault \
	early equivalence picture clean

all: ci-flow

# Synthesis
NETLIST := $(RESULTS_DIR)/synth.v
export NETLIST

synth: $(NETLIST)

$(NETLIST): $(call stamp,$(FILE_LIST) $(RTL_FILES) $(SDC_FILE) tools/synth.tcl) $(STAMPS)/synth.settings
	@mkdir -p $(RESULTS_DIR)
	rm -rf $(RESULTS_DIR)/synth_stages
	$(SYNTHESIZE) $(FILE_LIST) $(SDC_FILE) $@ $(RESULTS_DIR)/synth_stages $(NUM_THREADS) \
		> $(RESULTS_DIR)/synth.log 2>&1 || (tail -20 $(RESULTS_DIR)/synth.log; exit 1)
	@grep -E "FLOW-040|^wns|^tns" $(RESULTS_DIR)/synth.log

# Floorplan, scan flops and power grid
floorplan: $(RESULTS_DIR)/2_1_floorplan.odb

# The pin table is stamped by a recipe, which reads PIN_TABLE when it runs, so that the table
# that a grade's settings name (included below) is the one that the floorplan tracks.
$(STAMPS)/pin_table.md5: FORCE
	@mkdir -p $(@D)
	@md5sum $(PIN_TABLE) | cmp -s - $@ 2>/dev/null || md5sum $(PIN_TABLE) > $@

$(RESULTS_DIR)/2_1_floorplan.odb: $(call stamp,$(NETLIST) flow/floorplan.tcl $(SDC_FILE)) $(STAMPS)/pin_table.md5 \
		$(STAMPS)/floorplan.settings
	$(LAYOUT) -log $(RESULTS_DIR)/2_1_floorplan.log flow/floorplan.tcl > /dev/null
	@grep "^floorplan:" $(RESULTS_DIR)/2_1_floorplan.log

scan: $(RESULTS_DIR)/2_2_scan.odb

$(RESULTS_DIR)/2_2_scan.odb: $(call stamp,$(RESULTS_DIR)/2_1_floorplan.odb flow/scan_swap.tcl) $(STAMPS)/scan.settings
	$(LAYOUT) -log $(RESULTS_DIR)/2_2_scan.log flow/scan_swap.tcl > /dev/null
	@grep "^scan:" $(RESULTS_DIR)/2_2_scan.log

pdn: $(RESULTS_DIR)/2_3_pdn.odb

$(RESULTS_DIR)/2_3_pdn.odb: $(call stamp,$(RESULTS_DIR)/2_2_scan.odb flow/pdn.tcl) $(STAMPS)/pdn.settings
	$(LAYOUT) -log $(RESULTS_DIR)/2_3_pdn.log flow/pdn.tcl > /dev/null
	@grep "^pdn:" $(RESULTS_DIR)/2_3_pdn.log

# Placement with scan stitching
place: $(RESULTS_DIR)/3_place.odb

$(RESULTS_DIR)/3_place.odb: $(call stamp,$(RESULTS_DIR)/2_3_pdn.odb flow/place.tcl flow/scan_stitch.tcl flow/scan_enable_tree.tcl flow/spare_cells.tcl \
		$(SDC_FILE) $(SHIFT_SDC_FILE)) $(STAMPS)/place.settings
	$(LAYOUT_CHECKED) $(RESULTS_DIR)/3_place.record.json -log $(RESULTS_DIR)/3_place.log \
		flow/place.tcl > /dev/null || (grep -E "ERROR|fail" $(RESULTS_DIR)/3_place.log | tail; exit 1)
	@grep -E "^(place|scan):" $(RESULTS_DIR)/3_place.log

# Placed checks
# The check reads the floorplan after the scan swap from FLOORPLAN_RESULTS and the placed
# layout from FLOORPLAN_DEF. Sign-off points them at release 1.1's base and the final layout.
FLOORPLAN_RESULTS ?= $(RESULTS_DIR)
FLOORPLAN_DEF ?= $(RESULTS_DIR)/place.def
# CHECK_UTILIZATION is the utilization that the outline was sized for, and CHECK_DIE_MAX the
# largest die that a grade allows in each dimension: the block's die fixed at RTL freeze.
CHECK_UTILIZATION ?= 53
CHECK_DIE_MAX ?= 1795.2 1281.42
FLOORPLAN_CHECK = RESULTS_DIR=$(FLOORPLAN_RESULTS) CHECK_UTILIZATION=$(CHECK_UTILIZATION) CHECK_DIE_MAX="$(CHECK_DIE_MAX)" \
	$(LAYOUT) scripts/check_floorplan.tcl

$(RESULTS_DIR)/place.def: $(RESULTS_DIR)/3_place.odb ;

check-floorplan: $(FLOORPLAN_DEF)
	CHECK_DEF=$(FLOORPLAN_DEF) $(FLOORPLAN_CHECK)

# Show that the check catches a flipped macro, a moved pin, a macro moved into another's
# halo and a die 40 um wider than the largest allowed
# Each faulty copy of the placed DEF must differ from it and must fail the check. The wide die
# keeps 1.4:1, so that the outline check alone would pass it.
FAULT_MACRO := $(subst .*,,$(MACRO_INPUT_FIFO))
FAULT_SOUTH_MACRO := $(subst .*,,$(MACRO_HIT_COUNTS))

check-floorplan-fault: $(FLOORPLAN_DEF)
	sed -E 's/^( *- $(FAULT_MACRO)[^ ]* [A-Za-z0-9_]+ \+ FIXED \( [0-9]+ [0-9]+ \) )N /\1FN /' \
		$(FLOORPLAN_DEF) > $(RESULTS_DIR)/fault_flip.def
	awk '/^DIEAREA/ { width = $$7 } /^ *- sym_i\[0\] / { pin = 1 } \
		pin && /PLACED|FIXED/ { sub(/\( [0-9]+ /, "( " width " "); pin = 0 } { print }' \
		$(FLOORPLAN_DEF) > $(RESULTS_DIR)/fault_pin.def
	awk '/^UNITS DISTANCE MICRONS/ { dbu = $$4 } \
		$$2 ~ /^$(FAULT_SOUTH_MACRO)/ && /FIXED/ { match($$0, /FIXED \( [0-9]+ /); \
		x = substr($$0, RSTART + 8, RLENGTH - 9) - 250 * dbu; sub(/FIXED \( [0-9]+ /, sprintf("FIXED ( %d ", x)) } { print }' \
		$(FLOORPLAN_DEF) > $(RESULTS_DIR)/fault_halo.def
	awk -v width=$(firstword $(CHECK_DIE_MAX)) '/^UNITS DISTANCE MICRONS/ { dbu = $$4 } \
		/^DIEAREA/ { sub(/\) \( [0-9]+ [0-9]+ \)/, sprintf(") ( %d %d )", (width + 40) * dbu, (width + 40) * dbu / 1.4)) } \
		{ print }' $(FLOORPLAN_DEF) > $(RESULTS_DIR)/fault_die.def
	@for fault in flip pin halo die; do \
		if cmp -s $(FLOORPLAN_DEF) $(RESULTS_DIR)/fault_$$fault.def; then \
			echo "check-floorplan-fault: the $$fault fault changed nothing"; exit 1; fi; \
		if CHECK_DEF=$(RESULTS_DIR)/fault_$$fault.def $(FLOORPLAN_CHECK) \
				> $(RESULTS_DIR)/fault_$$fault.log 2>&1; then \
			echo "check-floorplan-fault: the $$fault fault passed the check"; exit 1; fi; \
		echo "check-floorplan-fault: the $$fault fault was caught:"; \
		grep "check: FAIL" $(RESULTS_DIR)/fault_$$fault.log; \
	done

# Outline, macros, rows, straps and pins of a stage, as the plan gives them
FIGURES_STAGE ?= 2_3_pdn
.PHONY: floorplan-figures
floorplan-figures: $(RESULTS_DIR)/$(FIGURES_STAGE).odb
	FIGURES_DB=$< $(LAYOUT) scripts/floorplan_figures.tcl 2>&1 | grep "^figures:" | tee $(RESULTS_DIR)/figures_$(FIGURES_STAGE).txt

ci-flow: check-floorplan

early: $(RESULTS_DIR)/3_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(RESULTS_DIR)/place.def --out $(BUILD)/signoff-early$(GRADE_SUFFIX)

equivalence: $(RESULTS_DIR)/3_place.odb
	$(EQUIVALENCE) $(FILE_LIST) $(RESULTS_DIR)/place.v $(RESULTS_DIR)/synth_stages $(RESULTS_DIR)/equivalence

# Layout picture
# doc/layout.png is this picture of the final layout, copied by make doc-picture.
picture: $(RESULTS_DIR)/place.png

$(RESULTS_DIR)/%.png: $(RESULTS_DIR)/%.def flow/picture.tcl
	PICTURE_STAGE=$* QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/picture.tcl \
		> $(RESULTS_DIR)/picture_$*.log 2>&1

.PHONY: doc-picture
doc-picture: $(RESULTS_DIR)/final.png
	cp $< doc/layout.png

# Back end and the simulator's own checks
include flow/backend.mk
include flow/metal_eco.mk
include flow/handoff.mk
include scripts/mask.mk
include scripts/checks.mk
include scripts/hold_buffers.mk
include tools/sim.mk
include tools/equivalence.mk
include tools/bench.mk
include tools/reset_starts.mk
include tools/phase_fault.mk
include tools/bypass_fault.mk

# Settings of the grade, after the defaults that they replace
include flow/grade_$(GRADE).mk

# Hold buffer trim on the routed database, which a grade runs by FINISH_FROM = hold_trim
include flow/hold_trim.mk

# Continuous integration
# The function checks of both grades first (the bench sets the cfg_clk phase against core_clk
# and so behaves differently at each period), the crossing sections of their bench runs and
# the fixed-phase fault, the stream FIFOs' bypass faults at 6.666 ns, the bench at other lane
# counts, the reset from 100 random start states with its fault, then the flow through placement with its checks, the equivalence of the placed
# netlist, the early sign-off run and the reset check, and the compact derivative's flow
# through placement with its own checks.
SIGNOFF_CI_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: ci ci-function ci-grade-150 ci-phase-sections
ci: ci-function ci-grade-150 ci-phase-sections bench-phase-fault bypass-faults bypass-faults-fault bench-lanes bench-lanes-fault \
	reset-starts reset-starts-fault ci-flow check-floorplan-fault equivalence early xcheck xcheck-fault ci-compact
	@echo "ci: every step passed"

# The compact derivative's flow through placement, with its floorplan checks held to its own
# outline, the equivalence of its placed netlist and its early sign-off run
# Its own folders are named again, because this make exports those of the 133 MHz grade.
.PHONY: ci-compact
ci-compact:
	env -u RESULTS_DIR -u HANDOFF_DIR $(MAKE) --no-print-directory GRADE=compact ci-flow check-floorplan-fault equivalence early

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only $(SIGNOFF_CI_CHECKS) --out $(BUILD)/signoff-ci$(GRADE_SUFFIX)

# The 150 MHz grade's function checks at 6.666 ns
ci-grade-150:
	signoff run signoff/sdm_150.toml --only $(SIGNOFF_CI_CHECKS) --out $(BUILD)/signoff-ci_150

# The sections of both grades' bench runs in CI
ci-phase-sections: ci-function ci-grade-150
	$(MAKE) --no-print-directory phase-sections phase-sections-fault GRADE=133 \
	  PHASE_SECTIONS_RUNS="sdm=$(BUILD)/signoff-ci:design.json sdm_150=$(BUILD)/signoff-ci_150:design_150.json" \
	  PHASE_SECTIONS_OUT=$(BUILD)/phase_sections_ci.txt

# Sign-off from a clean build
# Every stage is rebuilt, the sign-off command runs in full, and then the project's own
# checks, also where sign-off failed; make -k runs them all even when one fails. The run's main figures are held to
# runs/signoff.csv; make signoff RECORD=--record writes them there instead.
RECORD ?=
OWN_CHECKS := check-floorplan check-floorplan-fault insertion-delay insertion-delay-fault \
	scan-shift scan-shift-fault scan-enable scan-enable-fault clock-gates clock-gates-fault \
	clock-slew clock-slew-fault equivalence-final equivalence-final-fault \
	handoff-lef-fault handoff-timing-fault handoff-abstract handoff-abstract-fault \
	xcheck xcheck-fault goals-check goals-check-fault $(GRADE_OWN_CHECKS)

.PHONY: signoff layout own-checks
signoff:
	rm -rf $(RESULTS_DIR) $(STAMPS) $(HANDOFF_DIR)
	$(MAKE) layout
	status=0; \
	signoff run $(SIGNOFF_CONFIG) $(RECORD) --out $(SIGNOFF_OUT) || status=1; \
	$(MAKE) -k own-checks FLOORPLAN_DEF=$(RESULTS_DIR)/final.def || status=1; \
	exit $$status

# The layout is built in full from the RTL, and its synthesis is the netlist that sign-off
# compares it with.
layout: synth gds handoff

# Release bars on the build that make signoff left
.PHONY: release
release:
	signoff run $(SIGNOFF_CONFIG) --release --out $(BUILD)/signoff/release$(GRADE_SUFFIX)

# Power over windows of the workload run
# Estimates beside the sign-off figure, not sign-off figures. scripts/power_windows.py reads the
# log of the workload run that the whole-run power check made (POWER_WHOLE, by default the
# sign-off run of make signoff) and writes configurations that add a [power] window to the
# grade's: the set-up, the stream and what follows, which cover the run, and the full-rate
# window from the 2,000th to the 10,000th LLR word (8,000 cycles at one symbol per cycle).
# make power-stream runs the full-rate window; make power-windows runs the three that cover
# the run and compares them, and each SRAM's energy, with the whole run (scripts/sram_power.py).
POWER_WHOLE ?= $(SIGNOFF_OUT)
POWER_DIR := $(BUILD)/power$(GRADE_SUFFIX)
POWER_WINDOWS := setup stream after
POWER_OUT = $(BUILD)/signoff/power-window-$(1)$(GRADE_SUFFIX)
# The full-rate window also gives the IR drop at that power
POWER_WINDOW_CHECKS_full_rate := power,ir

.PHONY: power-windows-config power-stream power-windows $(foreach w,$(POWER_WINDOWS) full_rate,power-window-$(w))
power-windows-config:
	@test -s $(POWER_WHOLE)/activity/run.log || \
	  { echo "power-windows: no workload log in $(POWER_WHOLE)/activity; run the power check first (make signoff)"; exit 1; }
	python3 scripts/power_windows.py --log $(POWER_WHOLE)/activity/run.log --design $(DESIGN_DESCRIPTION) \
	  --config $(SIGNOFF_CONFIG) --name $(CONFIG_NAME) --outdir $(POWER_DIR)

$(foreach w,$(POWER_WINDOWS) full_rate,power-window-$(w)): power-window-%: power-windows-config
	signoff run $(POWER_DIR)/$(CONFIG_NAME)_$*.toml --only $(or $(POWER_WINDOW_CHECKS_$*),power) -D build=$(BUILD) \
	  --out $(call POWER_OUT,$*) > $(POWER_DIR)/$*.log 2>&1 || \
	  { tail -n 20 $(POWER_DIR)/$*.log; echo "power-windows: the power check over $* failed"; exit 1; }
	@grep -E "power_mw|ir_drop|SIGNOFF" $(POWER_DIR)/$*.log | tail -n 3 | sed 's/^/power-window $*: /'

# The full-rate estimate that doc/integration.rst quotes
power-stream: power-window-full_rate
	@python3 -c 'import json, sys; r = json.load(open(sys.argv[1])); f = r["figures"]; v = lambda k: f[k]["value"] if isinstance(f[k], dict) else f[k]; \
	  print("power-stream: %.2f mW over %.0f ns at one symbol per cycle (estimate)" % (v("power_mw"), v("workload_ns")))' \
	  $(call POWER_OUT,full_rate)/report.json

# The windows that cover the run, against the whole run
power-windows: power-windows-config
	$(MAKE) --no-print-directory -j 4 $(foreach w,$(POWER_WINDOWS) full_rate,power-window-$(w))
	python3 scripts/sram_power.py --run whole=$(POWER_WHOLE) \
	  $(foreach w,$(POWER_WINDOWS) full_rate,--run $(w)=$(call POWER_OUT,$(w))) --sum $(POWER_WINDOWS) \
	  --period $$(python3 -c 'import json; print(json.load(open("$(DESIGN_DESCRIPTION)"))["clocks"][0]["period_ns"])') \
	  --title "$(CONFIG_NAME): SRAM energy over windows of the workload run" \
	  --out $(POWER_DIR)/sram_power.txt --json $(POWER_DIR)/sram_power.json

# Power goals at one symbol per cycle
# scripts/full_rate_goals.py holds two figures over the full-rate window of the workload run
# (from the 2,000th to the 10,000th LLR word, checked to be 8,000 cycles) to the grade's goal,
# 66.0 mW at 133 MHz and 75.0 mW at 150 MHz: the power check over the window (make power-stream)
# and the same with the SRAM clock energy counted from the accesses (scripts/sram_power.py over
# the window). make goals-check runs them on the build of make signoff. A goal that fails may
# stand open only under a row of the project's own in tb/pending (CONFIG.GOAL), and a row under
# a goal that is met fails the check.
GRADE_PERIOD = $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_DESCRIPTION)"))["clocks"][0]["period_ns"])')
FULL_RATE_SRAM = $(POWER_DIR)/full_rate_sram
FULL_RATE_PENDING ?= tb/pending
FULL_RATE_GOALS = python3 scripts/full_rate_goals.py --config $(CONFIG_NAME) --log $(POWER_WHOLE)/activity/run.log \
	--window $(call POWER_OUT,full_rate) --sram-json $(FULL_RATE_SRAM).json --period $(GRADE_PERIOD)
FULL_RATE_FAULT_DIR = $(POWER_DIR)/full_rate_fault

.PHONY: full-rate-goals full-rate-goals-fault full-rate-sram
full-rate-sram: power-window-full_rate
	@python3 scripts/sram_power.py --run full_rate=$(call POWER_OUT,full_rate) --sum full_rate --period $(GRADE_PERIOD) \
	  --title "$(CONFIG_NAME): SRAM energy over the full-rate window of the workload run" \
	  --out $(FULL_RATE_SRAM).txt --json $(FULL_RATE_SRAM).json > $(FULL_RATE_SRAM).log 2>&1 || \
	  { cat $(FULL_RATE_SRAM).log; echo "full-rate goals: FAIL, the SRAM energy over the window could not be read"; exit 1; }

full-rate-goals: full-rate-sram
	$(FULL_RATE_GOALS) --goal $(GOAL_FULL_RATE_MW) --pending $(FULL_RATE_PENDING)

# The goals must fail on a goal that nothing meets with no row, on a window one cycle short,
# and on a row that stands under a goal that is met
full-rate-goals-fault: full-rate-sram
	@rm -rf $(FULL_RATE_FAULT_DIR) && mkdir -p $(FULL_RATE_FAULT_DIR)
	@head -n 3 tb/pending > $(FULL_RATE_FAULT_DIR)/no_rows
	@{ head -n 3 tb/pending; for goal in full_rate_power_mw full_rate_access_mw; do \
	  echo "$(CONFIG_NAME).$$goal    a row that no failure needs"; done; } > $(FULL_RATE_FAULT_DIR)/rows
	@awk -v p=$(GRADE_PERIOD) '/^\[[0-9.]+ ns\] 10000 LLR words checked/ { t = substr($$1, 2) - p; sub(/^\[[0-9.]+/, "[" t) } { print }' \
	  $(POWER_WHOLE)/activity/run.log > $(FULL_RATE_FAULT_DIR)/short.log
	@if cmp -s $(POWER_WHOLE)/activity/run.log $(FULL_RATE_FAULT_DIR)/short.log; then \
	  echo "full-rate-goals-fault: the short window changed nothing"; exit 1; fi
	@status=0; \
	if $(FULL_RATE_GOALS) --goal 1.0 --pending $(FULL_RATE_FAULT_DIR)/no_rows > $(FULL_RATE_FAULT_DIR)/goal.log 2>&1; then \
	  echo "full-rate-goals-fault: a goal of 1 mW passed"; status=1; \
	else echo "full-rate-goals-fault: a goal of 1 mW was caught: $$(grep -m 1 'FAIL' $(FULL_RATE_FAULT_DIR)/goal.log)"; fi; \
	if python3 scripts/full_rate_goals.py --config $(CONFIG_NAME) --log $(FULL_RATE_FAULT_DIR)/short.log \
	  --window $(call POWER_OUT,full_rate) --sram-json $(FULL_RATE_SRAM).json --period $(GRADE_PERIOD) \
	  --goal 1000 --pending $(FULL_RATE_FAULT_DIR)/no_rows > $(FULL_RATE_FAULT_DIR)/short_check.log 2>&1; then \
	  echo "full-rate-goals-fault: a window one cycle short passed"; status=1; \
	else echo "full-rate-goals-fault: a window one cycle short was caught: $$(grep -m 1 'FAIL' $(FULL_RATE_FAULT_DIR)/short_check.log)"; fi; \
	if $(FULL_RATE_GOALS) --goal 1000 --pending $(FULL_RATE_FAULT_DIR)/rows > $(FULL_RATE_FAULT_DIR)/rows.log 2>&1; then \
	  echo "full-rate-goals-fault: rows under met goals passed"; status=1; \
	else echo "full-rate-goals-fault: rows under met goals were caught: $$(grep -m 1 'FAIL' $(FULL_RATE_FAULT_DIR)/rows.log)"; fi; \
	exit $$status

# Crossing events by third of the core_clk period, from the bench logs of both grades' sign-off runs
PHASE_SECTIONS_RUNS ?= sdm=$(BUILD)/signoff/sdm:design.json sdm_150=$(BUILD)/signoff/sdm_150:design_150.json
PHASE_SECTIONS_OUT ?= $(BUILD)/phase_sections.txt
PHASE_SECTIONS_FAULT_DIR = $(BUILD)/phase-sections-fault

.PHONY: phase-sections phase-sections-fault
phase-sections:
	python3 scripts/phase_sections.py $(foreach run,$(PHASE_SECTIONS_RUNS),--run $(run)) --out $(PHASE_SECTIONS_OUT)

# The table must fail on a log with an unread section line, and on one with none
phase-sections-fault:
	@first=$(firstword $(PHASE_SECTIONS_RUNS)); label=$${first%%=*}; rest=$${first#*=}; folder=$${rest%:*}; design=$${rest##*:}; \
	status=0; \
	for fault in unread none; do \
	  copy=$(PHASE_SECTIONS_FAULT_DIR)/$$fault; rm -rf $$copy && mkdir -p $$copy/bench && cp $$folder/bench/run.*.log $$copy/bench/ || exit 1; \
	  log=$$copy/bench/run.test=cfg_reset,seed=8.log; \
	  case $$fault in \
	    unread) sed -i '0,/ phase section .* crossing events in thirds/s//& (counted)/' $$log;; \
	    none) sed -i '/ phase section /d' $$log;; \
	  esac; \
	  if cmp -s $$log $$folder/bench/run.test=cfg_reset,seed=8.log; then echo "phase-sections-fault: the $$fault fault changed nothing"; exit 1; fi; \
	  if python3 scripts/phase_sections.py --run $$label=$$copy:$$design --out $$copy/table.txt > $$copy/check.log 2>&1; then \
	    echo "phase-sections-fault: the $$fault fault passed"; status=1; \
	  else echo "phase-sections-fault: the $$fault fault was caught: $$(grep -m 1 'cfg_reset' $$copy/check.log)"; fi; \
	done; exit $$status

own-checks: $(OWN_CHECKS)
	@echo "own-checks: every check passed"

clean:
	rm -rf $(RESULTS_DIR) $(STAMPS) $(HANDOFF_DIR) $(BUILD)/signoff-early$(GRADE_SUFFIX) $(BUILD)/signoff-ci$(GRADE_SUFFIX)
