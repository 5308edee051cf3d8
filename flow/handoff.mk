# Hand-off views

HANDOFF_DIR := $(BUILD)/handoff
export HANDOFF_DIR

.PHONY: handoff

# Hand-off views, one session a corner
handoff: $(HANDOFF_DIR)/sdm.lef

$(HANDOFF_DIR)/sdm.lef: $(call stamp,$(RESULTS_DIR)/final.odb flow/handoff.tcl $(SDC_FILE))
	@mkdir -p $(HANDOFF_DIR)
	HANDOFF_CORNER=fast $(LAYOUT) flow/handoff.tcl > $(HANDOFF_DIR)/fast.log 2>&1 || (tail -20 $(HANDOFF_DIR)/fast.log; exit 1)
	HANDOFF_CORNER=slow $(LAYOUT) flow/handoff.tcl > $(HANDOFF_DIR)/slow.log 2>&1 || (tail -20 $(HANDOFF_DIR)/slow.log; exit 1)
	@grep -h "^handoff:" $(HANDOFF_DIR)/fast.log $(HANDOFF_DIR)/slow.log
