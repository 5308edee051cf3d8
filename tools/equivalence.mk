# Equivalence of the final netlist

# Finished layout under check, as in the own checks of the layout
CHECKED_DIR ?= $(RESULTS_DIR)
CHECK_LOG_DIR ?= $(CHECKED_DIR)
EQUIVALENCE_FAULT_REGISTER := g_lane[1].u_lane.metric[15]

.PHONY: equivalence-final equivalence-final-fault

# Prove the final netlist equal to the RTL as a whole, products included
equivalence-final: $(CHECKED_DIR)/final.v
	@mkdir -p $(CHECK_LOG_DIR)
	@echo "equivalence-final: proving $< against the RTL"
	@if $(EQUIVALENCE) $(FILE_LIST) $< - $(CHECK_LOG_DIR)/equivalence_final > $(CHECK_LOG_DIR)/equivalence_final.log 2>&1; then \
		echo "equivalence-final: PASS, $$(grep -o 'EQUIVALENT (exit 0)' $(CHECK_LOG_DIR)/equivalence_final.log)"; \
	else \
		grep -E "Verdict|^eqcheck: exit" $(CHECK_LOG_DIR)/equivalence_final.log; \
		echo "equivalence-final: FAIL, see $(CHECK_LOG_DIR)/equivalence_final.log"; exit 1; \
	fi

# Show that the proof fails on a gate swapped inside a lane's product
# Without a named reset the checker may find no trace from power-up and end with exit 2,
# which still fails the check; the lines it prints name the points and the cell.
equivalence-final-fault: $(CHECKED_DIR)/final.v
	@mkdir -p $(CHECK_LOG_DIR)
	@echo "equivalence-final-fault: proving $< with a gate swapped before $(EQUIVALENCE_FAULT_REGISTER)"
	@EQUIVALENCE_FAULT='$(EQUIVALENCE_FAULT_REGISTER)' $(EQUIVALENCE) $(FILE_LIST) $< - \
		$(CHECK_LOG_DIR)/equivalence_fault > $(CHECK_LOG_DIR)/equivalence_fault.log 2>&1; status=$$?; \
	grep -shE "fault planted|points that differ|suspect: |Verdict" $(CHECK_LOG_DIR)/equivalence_fault.log \
		$(CHECK_LOG_DIR)/equivalence_fault/run.log | sed 's/^\[[^]]*\] \[info\] //' | awk '!seen[$$0]++' | cut -c1-160; \
	if ! grep -q "fault planted" $(CHECK_LOG_DIR)/equivalence_fault.log || [ $$status != 1 -a $$status != 2 ]; then \
		echo "equivalence-final-fault: exit $$status, a planted fault and exit 1 or 2 expected"; exit 1; \
	fi; \
	echo "equivalence-final-fault: failed as expected, exit $$status"

# Show that the proof sees release 1.2's register change
# Release 1.1's final netlist, proved against the changed RTL from both resets, must fail on
# the ID read data bits and leave the STATUS flag register without a partner; the checker
# names rdata[4] only as a point that rests on that register. The points are read from its
# diagnosis lines alone, its register cells mapped to the reference's names.
EQUIVALENCE_BASE_NETLIST ?= $(BASE_RESULTS)/final.v
EQUIVALENCE_BASE_POINTS := u_regs.rdata[0] u_regs.rdata[1] u_regs.llr_stalled

.PHONY: equivalence-base-fault
equivalence-base-fault: $(EQUIVALENCE_BASE_NETLIST)
	@mkdir -p $(CHECK_LOG_DIR)
	@echo "equivalence-base-fault: proving $< against the changed RTL"
	@EQUIVALENCE_RESET='core_rst_n: 0, cfg_rst_n: 0' $(EQUIVALENCE) $(FILE_LIST) $< - $(CHECK_LOG_DIR)/equivalence_base \
		> $(CHECK_LOG_DIR)/equivalence_base.log 2>&1; status=$$?; \
	grep -shE "points that differ|without partner \(none|suspect: |Verdict" $(CHECK_LOG_DIR)/equivalence_base.log \
		$(CHECK_LOG_DIR)/equivalence_base/run.log | sed 's/^\[[^]]*\] \[info\] //' | awk '!seen[$$0]++' | cut -c1-200; \
	if [ $$status = 0 ]; then echo "equivalence-base-fault: release 1.1 passed against the changed RTL"; exit 1; fi; \
	$(PYTHON_EXE) tools/equivalence_points.py $(CHECK_LOG_DIR)/equivalence_base.log $(CHECK_LOG_DIR)/equivalence_base/run.log \
		$(CHECK_LOG_DIR)/equivalence_base/ref/sdm_ref.v > $(CHECK_LOG_DIR)/equivalence_base_points.txt; \
	echo "equivalence-base-fault: points named: $$(tr '\n' ' ' < $(CHECK_LOG_DIR)/equivalence_base_points.txt)"; \
	for point in $(EQUIVALENCE_BASE_POINTS); do \
		if ! grep -qxF "$$point" $(CHECK_LOG_DIR)/equivalence_base_points.txt; then \
			echo "equivalence-base-fault: FAIL, the proof's diagnosis does not name $$point"; exit 1; fi; \
	done; \
	echo "equivalence-base-fault: failed as expected, exit $$status, naming $(EQUIVALENCE_BASE_POINTS)"
