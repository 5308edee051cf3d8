# Hand-off views

HANDOFF_DIR ?= $(BUILD)/handoff$(GRADE_SUFFIX)
export HANDOFF_DIR

HANDOFF_WORK := $(HANDOFF_DIR)/work
HANDOFF_SLOW_LIB := $(HANDOFF_DIR)/sdm_slow_1p08V_125C.lib
HANDOFF_FAST_LIB := $(HANDOFF_DIR)/sdm_fast_1p32V_m40C.lib
HANDOFF_SOURCES := $(call stamp,$(RESULTS_DIR)/final.odb flow/handoff.tcl $(SDC_FILE) $(SHIFT_SDC_FILE))

.PHONY: handoff handoff-lef-fault handoff-timing-fault handoff-abstract handoff-abstract-fault

# Every view, with the abstract and the models checked
handoff: $(HANDOFF_DIR)/sdm.gds $(HANDOFF_DIR)/sdm.lef $(HANDOFF_WORK)/boundary_timing.pass
	@echo "handoff: views in $(HANDOFF_DIR):"
	@cd $(HANDOFF_DIR) && ls -1 sdm* boundary_timing.txt | sed 's/^/    /'

$(HANDOFF_DIR)/sdm.gds: $(RESULTS_DIR)/final.gds
	@mkdir -p $(@D)
	cp $< $@

# Fast corner: timing model and parasitics
$(HANDOFF_FAST_LIB): $(HANDOFF_SOURCES)
	@mkdir -p $(@D)
	HANDOFF_CORNER=fast $(LAYOUT) flow/handoff.tcl > $(HANDOFF_DIR)/fast.log 2>&1 || (tail -20 $(HANDOFF_DIR)/fast.log; exit 1)
	@grep "^handoff:" $(HANDOFF_DIR)/fast.log

$(HANDOFF_DIR)/sdm_fast.spef: $(HANDOFF_FAST_LIB) ;

# Slow corner: timing model, parasitics, raw abstract, netlists and constraints
$(HANDOFF_SLOW_LIB): $(HANDOFF_SOURCES)
	@mkdir -p $(@D)
	HANDOFF_CORNER=slow $(LAYOUT) flow/handoff.tcl > $(HANDOFF_DIR)/slow.log 2>&1 || (tail -20 $(HANDOFF_DIR)/slow.log; exit 1)
	@grep "^handoff:" $(HANDOFF_DIR)/slow.log

$(HANDOFF_DIR)/sdm_slow.spef $(HANDOFF_DIR)/sdm.v $(HANDOFF_DIR)/sdm_lvs.v $(HANDOFF_DIR)/sdm_func.sdc \
	$(HANDOFF_DIR)/sdm_shift.sdc $(HANDOFF_WORK)/sdm_abstract.lef: $(HANDOFF_SLOW_LIB) ;

# Abstract with antenna figures, checked as it is written
$(HANDOFF_DIR)/sdm.lef: $(HANDOFF_WORK)/sdm_abstract.lef $(call stamp,scripts/lef_antenna.tcl)
	$(LAYOUT) scripts/lef_antenna.tcl > $(HANDOFF_DIR)/lef.log 2>&1; \
		status=$$?; grep "^lef:" $(HANDOFF_DIR)/lef.log; exit $$status

# Faulty abstracts without a pin or with the first VDD strap moved
STRAP_SHIFT := 5
DROP_PIN = sed '/^  PIN llr_data\[0\]$$/,/^  END llr_data\[0\]$$/d'
MOVE_STRAP = awk '/^  PIN VDD$$/ { vdd = 1 } /^  END VDD$$/ { vdd = 0 } \
	vdd && $$1 == "RECT" && !moved { $$2 += $(STRAP_SHIFT); $$4 += $(STRAP_SHIFT); $$0 = "        " $$0; moved = 1 } { print }'

# Show that the abstract check catches a missing obstruction, a TopMetal2 shape, a pin
# without its gate area, an obstruction over the pins, a missing pin and a moved strap
# The obstruction over the pins covers the die that the abstract gives.
# The true abstract is checked first, so that each fault is seen to fail on its own.
handoff-lef-fault: $(HANDOFF_DIR)/sdm.lef
	@LEF_CHECK=$< $(LAYOUT) scripts/lef_antenna.tcl > $(HANDOFF_WORK)/fault_none.log 2>&1 \
		|| (grep "lef: FAIL" $(HANDOFF_WORK)/fault_none.log; exit 1)
	@echo "handoff-lef-fault: $< passes the check"
	sed '/^  OBS/,/^  END/{/LAYER Metal4 ;/,/LAYER Metal5 ;/{/LAYER Metal5 ;/!d}}' $< > $(HANDOFF_WORK)/fault_metal4.lef
	sed 's/^  OBS$$/&\n    LAYER TopMetal2 ;\n      RECT 100 100 200 200 ;/' $< > $(HANDOFF_WORK)/fault_topmetal2.lef
	sed '/^  PIN sym_i\[0\]$$/,/^  END sym_i\[0\]$$/{/ANTENNAGATEAREA/d}' $< > $(HANDOFF_WORK)/fault_gate.lef
	size=$$(awk '$$1 == "SIZE" { print $$2, $$4; exit }' $<); test -n "$$size" || { echo "handoff-lef-fault: no SIZE in $<"; exit 1; }; \
		sed "s/^    LAYER Metal2 ;$$/&\n      RECT 0 0 $${size% *} $${size#* } ;/" $< > $(HANDOFF_WORK)/fault_pins.lef
	$(DROP_PIN) $< > $(HANDOFF_WORK)/fault_missing.lef
	$(MOVE_STRAP) $< > $(HANDOFF_WORK)/fault_strap.lef
	@for fault in metal4 topmetal2 gate pins missing strap; do \
		if cmp -s $< $(HANDOFF_WORK)/fault_$$fault.lef; then \
			echo "handoff-lef-fault: the $$fault fault changed nothing"; exit 1; fi; \
		if LEF_CHECK=$(HANDOFF_WORK)/fault_$$fault.lef $(LAYOUT) scripts/lef_antenna.tcl \
				> $(HANDOFF_WORK)/fault_$$fault.log 2>&1; then \
			echo "handoff-lef-fault: the $$fault fault passed the check"; exit 1; fi; \
		echo "handoff-lef-fault: the $$fault fault was caught:"; \
		grep "lef: FAIL" $(HANDOFF_WORK)/fault_$$fault.log | head -3; \
	done

# Boundary timing of the routed block, one corner a session
$(HANDOFF_WORK)/block_timing_%.txt: $(call stamp,$(RESULTS_DIR)/final.odb $(SDC_FILE) scripts/boundary_timing.tcl)
	@mkdir -p $(@D)
	BOUNDARY_CORNER=$* BOUNDARY_SIDE=block $(LAYOUT) scripts/boundary_timing.tcl > $(HANDOFF_WORK)/block_timing_$*.log 2>&1 \
		|| (tail -20 $(HANDOFF_WORK)/block_timing_$*.log; exit 1)

# Models against the block
# Both corners run and their tables go into one report, even where one fails.
$(HANDOFF_WORK)/boundary_timing.pass: $(HANDOFF_WORK)/block_timing_slow.txt $(HANDOFF_WORK)/block_timing_fast.txt \
		$(HANDOFF_SLOW_LIB) $(HANDOFF_FAST_LIB) $(HANDOFF_DIR)/sdm.lef $(HANDOFF_DIR)/sdm.v
	@rm -f $(HANDOFF_WORK)/boundary_slow.txt $(HANDOFF_WORK)/boundary_fast.txt
	@status=0; \
	for corner in slow fast; do \
		BOUNDARY_CORNER=$$corner BOUNDARY_SIDE=model $(LAYOUT) scripts/boundary_timing.tcl \
			> $(HANDOFF_WORK)/boundary_$$corner.log 2>&1 || status=1; \
		grep "^boundary:" $(HANDOFF_WORK)/boundary_$$corner.log | grep -v "^boundary: timing"; \
	done; \
	cat $(HANDOFF_WORK)/boundary_slow.txt $(HANDOFF_WORK)/boundary_fast.txt > $(HANDOFF_DIR)/boundary_timing.txt || status=1; \
	exit $$status
	@touch $@

# Show that the comparison fails on the fast model read as the slow one
handoff-timing-fault: $(HANDOFF_WORK)/block_timing_slow.txt $(HANDOFF_FAST_LIB) $(HANDOFF_DIR)/sdm.lef $(HANDOFF_DIR)/sdm.v
	@if BOUNDARY_CORNER=slow BOUNDARY_SIDE=model BOUNDARY_MODEL=$(HANDOFF_FAST_LIB) \
		BOUNDARY_REPORT=$(HANDOFF_WORK)/boundary_fault.txt $(LAYOUT) scripts/boundary_timing.tcl \
			> $(HANDOFF_WORK)/boundary_fault.log 2>&1; then \
		echo "handoff-timing-fault: the fast model passed against the slow block"; exit 1; fi
	@grep "^boundary: \(slow\|FAIL\)" $(HANDOFF_WORK)/boundary_fault.log
	@echo "handoff-timing-fault: failed as expected"

# Outline, pins and straps against release 1.0
# The top level and both neighbours hold the released abstract, so any change fails.
ABSTRACT_REFERENCE := flow/pin_table.txt
ABSTRACT_EXTRACT = $(PYTHON_EXE) scripts/abstract_extract.py

handoff-abstract: $(HANDOFF_DIR)/sdm.lef
	@mkdir -p $(HANDOFF_WORK)
	@$(ABSTRACT_EXTRACT) extract $< $(HANDOFF_WORK)/abstract.txt
	@$(ABSTRACT_EXTRACT) compare $(ABSTRACT_REFERENCE) $(HANDOFF_WORK)/abstract.txt

# Show that the comparison fails on a moved pin, a missing pin, a moved strap, an empty and a
# cut abstract
handoff-abstract-fault: handoff-abstract
	awk '/^  PIN core_clk$$/ { pin = 1 } /^  END core_clk$$/ { pin = 0 } \
		pin && $$1 == "RECT" { $$2 += 2.88; $$4 += 2.88; $$0 = "        " $$0 } { print }' \
		$(HANDOFF_DIR)/sdm.lef > $(HANDOFF_WORK)/abstract_moved.lef
	$(DROP_PIN) $(HANDOFF_DIR)/sdm.lef > $(HANDOFF_WORK)/abstract_missing.lef
	$(MOVE_STRAP) $(HANDOFF_DIR)/sdm.lef > $(HANDOFF_WORK)/abstract_strap.lef
	: > $(HANDOFF_WORK)/abstract_empty.lef
	head -n 2000 $(HANDOFF_DIR)/sdm.lef > $(HANDOFF_WORK)/abstract_cut.lef
	@for fault in moved missing strap empty cut; do \
		if cmp -s $(HANDOFF_DIR)/sdm.lef $(HANDOFF_WORK)/abstract_$$fault.lef; then \
			echo "handoff-abstract-fault: the $$fault fault changed nothing"; exit 1; fi; \
		rm -f $(HANDOFF_WORK)/abstract_$$fault.txt; \
		if { $(ABSTRACT_EXTRACT) extract $(HANDOFF_WORK)/abstract_$$fault.lef $(HANDOFF_WORK)/abstract_$$fault.txt && \
				$(ABSTRACT_EXTRACT) compare $(ABSTRACT_REFERENCE) $(HANDOFF_WORK)/abstract_$$fault.txt; } \
				> $(HANDOFF_WORK)/abstract_$$fault.log 2>&1; then \
			echo "handoff-abstract-fault: the $$fault abstract passed the comparison"; exit 1; fi; \
		echo "handoff-abstract-fault: the $$fault abstract failed:"; \
		grep -v "^abstract: wrote" $(HANDOFF_WORK)/abstract_$$fault.log | head -4; \
	done
