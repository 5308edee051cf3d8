# Demapper build

SHELL := /bin/bash
.DELETE_ON_ERROR:

NUM_THREADS ?= 8
DESIGN_NAME := sdm
BUILD ?= build

# Speed grade
# GRADE selects the grade that make builds and signs off: 133 (the default, core_clk at
# 7.5 ns) or 150 (6.666 ns). It names the sign-off configuration, the design description,
# the build folders and the grade's own settings in flow/grade_GRADE.mk, and it reaches the
# constraints as SDM_GRADE. The 133 MHz grade keeps the folders of earlier releases.
GRADE ?= 133
ifeq ($(GRADE),133)
CONFIG_NAME := sdm
DESIGN_DESCRIPTION := design.json
GRADE_SUFFIX :=
else ifeq ($(GRADE),150)
CONFIG_NAME := sdm_150
DESIGN_DESCRIPTION := design_150.json
GRADE_SUFFIX := _150
else
$(error GRADE must be 133 or 150, not $(GRADE))
endif
SDM_GRADE := $(GRADE)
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
	MIN_ROUTING_LAYER MAX_ROUTING_LAYER PLACE_DENSITY PLACE_ROUTABILITY_DRIVEN PLACE_PADDING_CELLS PLACE_PADDING_SITES \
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
	$(MACRO_LLR_LOW) $(MACRO_POINT_STATE) $(MACRO_HIT_COUNTS) $(SCAN_TWINS)
$(STAMPS)/scan.settings: SETTINGS = $(SCAN_TWINS)
$(STAMPS)/pdn.settings: SETTINGS = $(PDN_M5_WIDTH) $(PDN_M5_PITCH) $(PDN_TM1_WIDTH) $(PDN_TM1_PITCH) \
	$(PDN_SRAM_M5_WIDTH) $(PDN_SRAM_M5_PITCH)
$(STAMPS)/place.settings: SETTINGS = $(SCAN_CHAINS) $(SCAN_LOCKUP_CELL) $(SCAN_FIRST_STAGES) \
	$(SCAN_ENABLE_LEAF_CELL) $(SCAN_ENABLE_BRANCH_CELL) \
	$(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(PLACE_DENSITY) $(PLACE_ROUTABILITY_DRIVEN) $(PLACE_PADDING_CELLS) $(PLACE_PADDING_SITES) \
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

$(RESULTS_DIR)/2_1_floorplan.odb: $(call stamp,$(NETLIST) flow/floorplan.tcl $(SDC_FILE) $(PIN_TABLE)) $(STAMPS)/floorplan.settings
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
FLOORPLAN_CHECK = RESULTS_DIR=$(FLOORPLAN_RESULTS) $(LAYOUT) scripts/check_floorplan.tcl

$(RESULTS_DIR)/place.def: $(RESULTS_DIR)/3_place.odb ;

check-floorplan: $(FLOORPLAN_DEF)
	CHECK_DEF=$(FLOORPLAN_DEF) $(FLOORPLAN_CHECK)

# Show that the check catches a flipped macro and a moved pin
# Each faulty copy of the placed DEF must differ from it and must fail the check.
FAULT_MACRO := $(subst .*,,$(MACRO_INPUT_FIFO))

check-floorplan-fault: $(FLOORPLAN_DEF)
	sed -E 's/^( *- $(FAULT_MACRO)[^ ]* [A-Za-z0-9_]+ \+ FIXED \( [0-9]+ [0-9]+ \) )N /\1FN /' \
		$(FLOORPLAN_DEF) > $(RESULTS_DIR)/fault_flip.def
	awk '/^DIEAREA/ { width = $$7 } /^ *- sym_i\[0\] / { pin = 1 } \
		pin && /PLACED|FIXED/ { sub(/\( [0-9]+ /, "( " width " "); pin = 0 } { print }' \
		$(FLOORPLAN_DEF) > $(RESULTS_DIR)/fault_pin.def
	@for fault in flip pin; do \
		if cmp -s $(FLOORPLAN_DEF) $(RESULTS_DIR)/fault_$$fault.def; then \
			echo "check-floorplan-fault: the $$fault fault changed nothing"; exit 1; fi; \
		if CHECK_DEF=$(RESULTS_DIR)/fault_$$fault.def $(FLOORPLAN_CHECK) \
				> $(RESULTS_DIR)/fault_$$fault.log 2>&1; then \
			echo "check-floorplan-fault: the $$fault fault passed the check"; exit 1; fi; \
		echo "check-floorplan-fault: the $$fault fault was caught:"; \
		grep "check: FAIL" $(RESULTS_DIR)/fault_$$fault.log; \
	done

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
include tools/sim.mk
include tools/equivalence.mk
include tools/bench.mk
include tools/bench_change.mk

# Settings of the grade, after the defaults that they replace
include flow/grade_$(GRADE).mk

# Continuous integration
# The function checks first, with the bench change at 6.666 ns and its fault, then the flow
# through placement with its checks, the equivalence of the placed netlist, the early
# sign-off run and the reset check.
SIGNOFF_CI_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: ci ci-function ci-grade-150
ci: ci-function ci-grade-150 ci-bench-change bench-change-fault bench-lanes bench-lanes-fault ci-flow check-floorplan-fault equivalence early xcheck xcheck-fault
	@echo "ci: every step passed"

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only $(SIGNOFF_CI_CHECKS) --out $(BUILD)/signoff-ci$(GRADE_SUFFIX)

# The 150 MHz grade's design description and bench at 6.666 ns. Its coverage and mutants
# need every bench run to pass, and one cannot at that period (tb/pending), so they run on
# the 133 MHz grade above, with the same RTL and bench.
ci-grade-150:
	signoff run signoff/sdm_150.toml --only lock,design,bench --out $(BUILD)/signoff-ci_150

# Sign-off from a clean build
# Every stage is rebuilt, the sign-off command runs in full, and then the project's own
# checks, also where sign-off failed; make -k runs them all even when one fails. The run's main figures are held to
# runs/signoff.csv; make signoff RECORD=--record writes them there instead.
RECORD ?=
OWN_CHECKS := check-floorplan check-floorplan-fault insertion-delay insertion-delay-fault \
	scan-shift scan-shift-fault scan-enable scan-enable-fault clock-gates clock-gates-fault \
	clock-slew clock-slew-fault equivalence-final equivalence-final-fault \
	handoff-lef-fault handoff-timing-fault handoff-abstract handoff-abstract-fault \
	xcheck xcheck-fault goals-check goals-check-fault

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

# Bench change that waits for the lock
# tb/changes/cfg_clk_phase.patch changes the locked bench, so that the bench sets the phase of
# cfg_clk against core_clk and every run holds at 6.666 ns as at 7.5 ns. The bench is locked,
# so the change stays a patch until the lock holds it. For each grade, this applies it to a copy
# of the committed project in the build folder, links the grade's built layout into the copy,
# drops from the copy's tb/pending the 150 MHz grade's rows that the change closes, and runs
# the function and power checks there with their own output folder. Each run must end SIGNOFF
# PARTIAL, with none of these checks failing. The layout must be built first (make layout,
# with GRADE=150 for the faster grade).
# Then the power check runs again over the workload's stream at one symbol per cycle: from the
# 2,000th to the 10,000th LLR word that the workload run checks, a window of 8,000 cycles, in a
# configuration that adds that window to the grade's. Its figure is an estimate of the power
# at one symbol per cycle (doc/integration.rst), not a sign-off figure.
BENCH_CHANGE_PATCH = tb/changes/cfg_clk_phase.patch
BENCH_CHANGE_DIR ?= $(BUILD)/bench-change
BENCH_CHANGE_CHECKS = design,bench,coverage,mutants,gatesim,power
BENCH_CHANGE_GRADES = 133 150
WORKLOAD_LOG = bench/run.test=workload,seed=1.log

# Copy the committed project into folder $(1), apply the change and drop the open items it closes
define bench_change_copy
rm -rf $(1) && mkdir -p $(1)/build && git archive HEAD | tar -x -C $(1) && \
{ patch -s -d $(1) -p1 < $(BENCH_CHANGE_PATCH) || { echo "bench-change: $(BENCH_CHANGE_PATCH) does not apply"; exit 1; }; } && \
sed -i '/^# The 150 MHz grade/,$$d' $(1)/tb/pending && \
{ ! grep -q '^sdm_150:' $(1)/tb/pending || { echo "bench-change: sdm_150 rows left in $(1)/tb/pending"; exit 1; }; }
endef

.PHONY: bench-change bench-change-133 bench-change-150 ci-bench-change
bench-change: $(foreach grade,$(BENCH_CHANGE_GRADES),bench-change-$(grade))

bench-change-133 bench-change-150: bench-change-%:
	@config=sdm$(if $(filter 150,$*),_150,); copy=$(BENCH_CHANGE_DIR)/copy_$*; out=$(abspath $(BENCH_CHANGE_DIR)); \
	rm -rf $$out/signoff_$* $$out/window_$* && $(call bench_change_copy,$$copy) && \
	ln -s $(abspath $(BUILD))/$$config $$copy/build/$$config && \
	for file in synth.v final.def final.gds; do \
	  test -s $$copy/build/$$config/$$file || { echo "bench-change: no $(BUILD)/$$config/$$file; build the layout first"; exit 1; }; done && \
	echo "bench-change: $$config: signoff run --only $(BENCH_CHANGE_CHECKS) in $$copy" && \
	(cd $$copy && signoff run signoff/$$config.toml --only $(BENCH_CHANGE_CHECKS) --out $$out/signoff_$*) && \
	log=$$out/signoff_$*/$(WORKLOAD_LOG); \
	from=$$(sed -n 's/^\[\([0-9.]*\) ns\] 2000 LLR words checked.*/\1/p' $$log); \
	to=$$(sed -n 's/^\[\([0-9.]*\) ns\] 10000 LLR words checked.*/\1/p' $$log); \
	{ [ -n "$$from" ] && [ -n "$$to" ] || { echo "bench-change: no stream window in $$log"; exit 1; }; } && \
	{ cat $$copy/signoff/$$config.toml; printf '\n# Power over the stream at one symbol per cycle (make bench-change)\n[power]\nfrom_ns = %s\nto_ns = %s\n' $$from $$to; } \
	  > $$copy/signoff/$${config}_stream.toml && \
	echo "bench-change: $$config: power from $$from to $$to ns" && \
	(cd $$copy && signoff run signoff/$${config}_stream.toml --only power --out $$out/window_$*)

# The change's design and bench checks at 6.666 ns, for the test command
ci-bench-change:
	@copy=$(BENCH_CHANGE_DIR)/copy_ci; $(call bench_change_copy,$$copy) && \
	cd $$copy && signoff run signoff/sdm_150.toml --only design,bench --out $(abspath $(BENCH_CHANGE_DIR))/signoff-ci_150

# Release bars on the build that make signoff left
.PHONY: release
release:
	signoff run $(SIGNOFF_CONFIG) --release --out $(BUILD)/signoff/release$(GRADE_SUFFIX)

own-checks: $(OWN_CHECKS)
	@echo "own-checks: every check passed"

clean:
	rm -rf $(RESULTS_DIR) $(STAMPS) $(HANDOFF_DIR) $(BUILD)/signoff-early$(GRADE_SUFFIX) $(BUILD)/signoff-ci$(GRADE_SUFFIX)
