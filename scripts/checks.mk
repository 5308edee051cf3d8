# Own checks of the finished layout

# Finished layout under check, and the folder for the checks' logs
# A layout built elsewhere is checked with CHECKED_DIR set to its folder and RESULTS_DIR
# to another, so that its files are read as they are and not rebuilt.
CHECKED_DIR ?= $(RESULTS_DIR)
CHECK_LOG_DIR ?= $(CHECKED_DIR)
TCLSH ?= tclsh

# Scan shift simulation
SCAN_NETLIST ?= $(RESULTS_DIR)/final.v
SCAN_DIR := $(BUILD)/scan_shift$(GRADE_SUFFIX)
SRAM_SIM_DIR := $(KIT)/sg13g2_sram/verilog
SCAN_MODELS := $(SCAN_DIR)/cells.v tb/cells/sg13g2_slgcp_1.v \
	$(foreach m,$(SRAMS),$(SRAM_SIM_DIR)/$(m).v) $(SRAM_SIM_DIR)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

.PHONY: insertion-delay insertion-delay-fault clock-slew clock-slew-fault scan-enable scan-enable-fault \
	clock-gates clock-gates-fault scan-shift scan-shift-fault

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

# Clock-path slew of the finished layout
# Each corner and mode is read in a session of its own, with the mode's constraints.
CLOCK_SLEW_RUN = CLOCK_SLEW_DB=$(CHECKED_DIR)/final.odb $(LAYOUT) scripts/clock_slew.tcl

clock-slew: $(CHECKED_DIR)/final.odb
	@mkdir -p $(CHECK_LOG_DIR)
	@status=0; \
	for corner in slow fast; do \
		for mode in func shift; do \
			constraints=$(SDC_FILE); \
			if [ $$mode = shift ]; then constraints=$(SHIFT_SDC_FILE); fi; \
			log=$(CHECK_LOG_DIR)/clock_slew_$${corner}_$$mode.log; \
			echo "clock-slew: reading the clock trees at the $$corner corner in the $$mode mode"; \
			CLOCK_SLEW_CORNER=$$corner CLOCK_SLEW_MODE=$$mode CLOCK_SLEW_SDC=$$constraints \
				CLOCK_SLEW_SPEF=$(CHECKED_DIR)/final_$$corner.spef \
				CLOCK_SLEW_REPORT=$(CHECK_LOG_DIR)/clock_slew_$${corner}_$$mode.rpt \
				$(CLOCK_SLEW_RUN) > $$log 2>&1 || status=1; \
			grep -E "^(corner|$$corner) " $$log; \
			grep -E " is over |is not reached|has no slew" $$log | head -3; \
			grep -E "^clock-slew: (worst|FAIL|PASS)" $$log \
				|| { echo "clock-slew: FAIL, the check ended early, see $$log"; status=1; }; \
		done; \
	done; \
	if [ $$status = 0 ]; then \
		echo "clock-slew: PASS, every clock tree pin within its clock-path limit at both corners in both modes"; \
	else \
		echo "clock-slew: FAIL, see $(CHECK_LOG_DIR)/clock_slew_*.log and .rpt"; exit 1; \
	fi

# Show that the slew check fails on a limit just under the worst slew and on no limit
# The first session finds the worst slew at the slow corner in the functional mode, and the
# limit of the first copy of the constraints is set 1 ps under it.
CLOCK_SLEW_FAULT_RUN = CLOCK_SLEW_CORNER=slow CLOCK_SLEW_MODE=func CLOCK_SLEW_SPEF=$(CHECKED_DIR)/final_slow.spef \
	$(CLOCK_SLEW_RUN)

clock-slew-fault: $(CHECKED_DIR)/final.odb
	@mkdir -p $(CHECK_LOG_DIR)
	@echo "clock-slew-fault: finding the worst clock-path slew at the slow corner in the func mode"
	@CLOCK_SLEW_SDC=$(SDC_FILE) CLOCK_SLEW_REPORT=$(CHECK_LOG_DIR)/clock_slew_fault_base.rpt \
		$(CLOCK_SLEW_FAULT_RUN) > $(CHECK_LOG_DIR)/clock_slew_fault_base.log 2>&1 || true
	@worst=$$(awk '/^clock-slew: worst slew / { print $$4 }' $(CHECK_LOG_DIR)/clock_slew_fault_base.log); \
	if [ -z "$$worst" ]; then \
		echo "clock-slew-fault: no worst slew was read, see $(CHECK_LOG_DIR)/clock_slew_fault_base.log"; exit 1; fi; \
	limit=$$(awk -v worst=$$worst 'BEGIN { printf "%.4f", worst - 0.001 }'); \
	echo "clock-slew-fault: worst slew $$worst ns, fault limit $$limit ns"; \
	sed -E "s/^(set_max_transition) [0-9.]+ (-clock_path )/\1 $$limit \2/" $(SDC_FILE) \
		> $(CHECK_LOG_DIR)/func_limit.sdc; \
	sed -E "/^set_max_transition .*-clock_path/d" $(SDC_FILE) > $(CHECK_LOG_DIR)/func_none.sdc; \
	for fault in limit none; do \
		log=$(CHECK_LOG_DIR)/clock_slew_$$fault.log; \
		if cmp -s $(SDC_FILE) $(CHECK_LOG_DIR)/func_$$fault.sdc; then \
			echo "clock-slew-fault: the $$fault fault changed nothing"; exit 1; fi; \
		if CLOCK_SLEW_SDC=$(CHECK_LOG_DIR)/func_$$fault.sdc CLOCK_SLEW_REPORT=$(CHECK_LOG_DIR)/clock_slew_$$fault.rpt \
				$(CLOCK_SLEW_FAULT_RUN) > $$log 2>&1; then \
			echo "clock-slew-fault: the $$fault fault passed the check"; exit 1; fi; \
		echo "clock-slew-fault: the $$fault fault was caught:"; \
		grep -E " is over " $$log | head -3; \
		grep "^clock-slew: FAIL" $$log || exit 1; \
	done; \
	if ! grep -q " at $$worst ns is over " $(CHECK_LOG_DIR)/clock_slew_limit.log; then \
		echo "clock-slew-fault: the worst pin was not named over the fault limit"; exit 1; fi
	@echo "clock-slew-fault: failed as expected"

# Scan enable tree of the finished layout
SCAN_ENABLE_RUN = SCAN_ENABLE_SPEF=$(CHECKED_DIR)/final_slow.spef $(LAYOUT) scripts/scan_enable.tcl

scan-enable: $(CHECKED_DIR)/final.odb
	@mkdir -p $(CHECK_LOG_DIR)
	@echo "scan-enable: timing scan_en in $(CHECKED_DIR)/final.odb against $(SHIFT_SDC_FILE)"
	@SCAN_ENABLE_DB=$(CHECKED_DIR)/final.odb SCAN_ENABLE_REPORT=$(CHECK_LOG_DIR)/scan_enable.rpt \
		$(SCAN_ENABLE_RUN) > $(CHECK_LOG_DIR)/scan_enable.log 2>&1; status=$$?; \
	grep -E "^(scan-enable: |kind |flop-scan |gate-test |spare |latest |tree )" $(CHECK_LOG_DIR)/scan_enable.log \
		| grep -v "^scan-enable: \(FAIL\|PASS\)" | head -30; \
	grep -E "^scan-enable: (FAIL|PASS)" $(CHECK_LOG_DIR)/scan_enable.log \
		|| echo "scan-enable: FAIL, the check ended early, see $(CHECK_LOG_DIR)/scan_enable.log"; \
	exit $$status

# Show that the scan enable check fails on a short shift period, on a cut pin, on constraints
# without the budget of scan_en and on a spare flop whose scan enable is not tied
# The spare copy also holds a tied spare flop, which must be counted apart.
scan-enable-fault: $(CHECKED_DIR)/final.odb
	@mkdir -p $(CHECK_LOG_DIR)
	sed -E 's/-period 40(\.0*)? /-period 10.0 /' $(SHIFT_SDC_FILE) > $(CHECK_LOG_DIR)/shift_period.sdc
	sed -E '/^set_input_delay .*\[get_ports scan_en\]/d' $(SHIFT_SDC_FILE) > $(CHECK_LOG_DIR)/shift_budget.sdc
	SCAN_ENABLE_DB=$(CHECKED_DIR)/final.odb SCAN_ENABLE_FAULT_DB=$(CHECK_LOG_DIR)/scan_enable_cut.odb \
		SCAN_ENABLE_SPARE_DB=$(CHECK_LOG_DIR)/scan_enable_spare.odb \
		$(LAYOUT) scripts/scan_enable_fault.tcl > $(CHECK_LOG_DIR)/scan_enable_copies.log 2>&1
	@for fault in period budget; do \
		if cmp -s $(SHIFT_SDC_FILE) $(CHECK_LOG_DIR)/shift_$$fault.sdc; then \
			echo "scan-enable-fault: the $$fault fault changed nothing"; exit 1; fi; \
	done
	@for fault in period cut budget spare; do \
		database=$(CHECKED_DIR)/final.odb; constraints=$(SHIFT_SDC_FILE); \
		case $$fault in \
			period|budget) constraints=$(CHECK_LOG_DIR)/shift_$$fault.sdc ;; \
			cut|spare) database=$(CHECK_LOG_DIR)/scan_enable_$$fault.odb ;; \
		esac; \
		if SCAN_ENABLE_DB=$$database SHIFT_SDC_FILE=$$constraints \
				SCAN_ENABLE_REPORT=$(CHECK_LOG_DIR)/scan_enable_$$fault.rpt \
				$(SCAN_ENABLE_RUN) > $(CHECK_LOG_DIR)/scan_enable_$$fault.log 2>&1; then \
			echo "scan-enable-fault: the $$fault fault passed the check"; exit 1; fi; \
		echo "scan-enable-fault: the $$fault fault was caught:"; \
		grep -E "misses|not reached|spare flops" $(CHECK_LOG_DIR)/scan_enable_$$fault.log | head -3; \
		grep "^scan-enable: FAIL" $(CHECK_LOG_DIR)/scan_enable_$$fault.log || exit 1; \
	done
	@spares=$$(SCAN_ENABLE_DB=$(CHECKED_DIR)/final.odb SCAN_ENABLE_REPORT=$(CHECK_LOG_DIR)/scan_enable_base.rpt \
		$(SCAN_ENABLE_RUN) 2>&1 | sed -n 's/^scan-enable: spare flops with a tied scan enable, counted apart and not timed: //p'); \
	if [ -z "$$spares" ]; then echo "scan-enable-fault: the layout's own spare flops were not counted"; exit 1; fi; \
	if ! grep -q "^scan-enable: spare flops with a tied scan enable, counted apart and not timed: $$((spares + 1))$$" \
				$(CHECK_LOG_DIR)/scan_enable_spare.log \
			|| ! grep -q "spare_fault_loose/SCE is not reached" $(CHECK_LOG_DIR)/scan_enable_spare.log \
			|| grep -q "spare_fault_tied/SCE is not reached" $(CHECK_LOG_DIR)/scan_enable_spare.log; then \
		echo "scan-enable-fault: the spare flops were not told apart"; exit 1; fi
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

# Figures of the compare run against release 1.1's record
# The sign-off command's record check holds excepted_endpoints to an absolute 0.02, so this
# compare holds every recorded figure to 2% of its value (a slack to 2% of the period), as
# the record bar is written; the fault target scales the table by 5%, and gives its rows
# another configuration's name, and each must fail.
RECORD_BASE_COMMIT := 475faf2
RECORD_REPORT ?= $(SIGNOFF_OUT)/report.json

.PHONY: record-compare record-compare-fault
record-compare:
	git show $(RECORD_BASE_COMMIT):runs/signoff.csv > $(RESULTS_DIR)/record_base.csv
	$(PYTHON_EXE) scripts/record_compare.py $(RECORD_REPORT) $(RESULTS_DIR)/record_base.csv 0.02

record-compare-fault:
	git show $(RECORD_BASE_COMMIT):runs/signoff.csv | awk -F, 'NR == 1 { print; next } \
		{ print $$1 "," $$2 "," ($$2 ~ /slack_ns$$/ ? $$3 + 0.2 : $$3 * 1.05) }' > $(RESULTS_DIR)/record_fault.csv
	@if $(PYTHON_EXE) scripts/record_compare.py $(RECORD_REPORT) $(RESULTS_DIR)/record_fault.csv 0.02 \
			> $(RESULTS_DIR)/record_fault.log; then echo "record-compare-fault: a table 5% off passed"; exit 1; fi
	@grep -c "FAIL " $(RESULTS_DIR)/record_fault.log | sed 's/$$/ figures failed/'
	git show $(RECORD_BASE_COMMIT):runs/signoff.csv | awk -F, 'NR == 1 { print; next } { print "other," $$2 "," $$3 }' \
		> $(RESULTS_DIR)/record_fault_name.csv
	@if $(PYTHON_EXE) scripts/record_compare.py $(RECORD_REPORT) $(RESULTS_DIR)/record_fault_name.csv 0.02 \
			> $(RESULTS_DIR)/record_fault_name.log 2>&1; then echo "record-compare-fault: another configuration's rows passed"; exit 1; fi
	@cat $(RESULTS_DIR)/record_fault_name.log
	@echo "record-compare-fault: failed as expected"

# Skew and overflow goals beside the sign-off command's
# Both grades bound the skews alike (release 1.3's goals, and the 150 MHz grade's in
# signoff/sdm_150.toml). The skew goals are read from the finished layout's slow SPEF: the
# clock skew over core_clk's flops, and the port register skew of core_clk (against the mean
# of all its flops) and of cfg_clk (against the mean of its port registers, as sign-off reads
# it), both held to the port skew goal. The overflow comes from the route stage's log after
# its repair on the global routes.
GOAL_CLOCK_SKEW := 0.19
GOAL_PORT_SKEW := 0.08
GOALS_SKEW_RUN = SKEW_DB=$(CHECKED_DIR)/final.odb SKEW_SPEF=$(CHECKED_DIR)/final_slow.spef $(LAYOUT) scripts/skew_report.tcl
GOALS_CHECK = python3 scripts/goals_check.py $(CHECK_LOG_DIR)/goals_skew.log

.PHONY: goals-check goals-check-fault
$(CHECK_LOG_DIR)/goals_skew.log: $(CHECKED_DIR)/final.odb $(call stamp,scripts/skew_report.tcl)
	@mkdir -p $(CHECK_LOG_DIR)
	@echo "goals: reading the clock skew of $(CHECKED_DIR)/final.odb at the slow corner"
	@$(GOALS_SKEW_RUN) > $@.part 2>&1 || { tail -5 $@.part; echo "goals: FAIL, the skew report ended early"; exit 1; }
	@mv $@.part $@

goals-check: $(CHECK_LOG_DIR)/goals_skew.log full-rate-goals
	@$(ROUTE_OVERFLOW) $(CHECKED_DIR)/5_route.log > $(CHECK_LOG_DIR)/goals_overflow.log; cat $(CHECK_LOG_DIR)/goals_overflow.log
	@$(GOALS_CHECK) $(CHECK_LOG_DIR)/goals_overflow.log --clock-skew $(GOAL_CLOCK_SKEW) --port-skew $(GOAL_PORT_SKEW)

# Show that the goals check fails on a skew bound that no tree meets and on a route log
# with an edge over capacity
goals-check-fault: $(CHECK_LOG_DIR)/goals_skew.log full-rate-goals-fault
	@echo "goals-check-fault: bounding both skews at 1 ps"
	@$(ROUTE_OVERFLOW) $(CHECKED_DIR)/5_route.log > $(CHECK_LOG_DIR)/goals_overflow.log
	@if $(GOALS_CHECK) $(CHECK_LOG_DIR)/goals_overflow.log --clock-skew 0.001 --port-skew 0.001 \
		> $(CHECK_LOG_DIR)/goals_fault_skew.log; then echo "goals-check-fault: a 1 ps skew bound passed"; exit 1; fi
	@grep "FAIL" $(CHECK_LOG_DIR)/goals_fault_skew.log
	@echo "goals-check-fault: adding an edge 2 tracks over capacity to a copy of the route log"
	@awk '{ print } /^route: repair on the global routes$$/ { print "[INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 2 tracks; all have free tracks." }' \
		$(CHECKED_DIR)/5_route.log > $(CHECK_LOG_DIR)/goals_fault_route.log
	@if cmp -s $(CHECKED_DIR)/5_route.log $(CHECK_LOG_DIR)/goals_fault_route.log; then \
		echo "goals-check-fault: the route fault changed nothing"; exit 1; fi
	@$(ROUTE_OVERFLOW) $(CHECK_LOG_DIR)/goals_fault_route.log > $(CHECK_LOG_DIR)/goals_fault_overflow.log
	@if $(GOALS_CHECK) $(CHECK_LOG_DIR)/goals_fault_overflow.log --clock-skew $(GOAL_CLOCK_SKEW) --port-skew $(GOAL_PORT_SKEW) \
		> $(CHECK_LOG_DIR)/goals_fault_overflow_check.log; then echo "goals-check-fault: an overflow of 2 tracks passed"; exit 1; fi
	@grep "FAIL" $(CHECK_LOG_DIR)/goals_fault_overflow_check.log
	@echo "goals-check-fault: failed as expected on both faults"
