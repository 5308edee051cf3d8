# Hold buffers of two layouts

# Layouts under comparison
# Each is a layout folder of the flow: final.odb, both corners' final SPEF, the stage
# databases and the stage logs. HOLD_BASE has no default, because the layout to compare
# with lies outside the build.
HOLD_NEW ?= $(BUILD)/sdm
HOLD_BASE ?=
HOLD_NEW_LABEL ?= new
HOLD_BASE_LABEL ?= base
HOLD_DIR := $(BUILD)/hold_buffers
HOLD_TABLE ?= $(HOLD_DIR)/hold_buffers.txt
HOLD_STAGES := 3_place 4_cts 5_route eco_1 eco_2
HOLD_TABULATE = $(PYTHON_EXE) scripts/hold_buffers.py --new "$(HOLD_NEW_LABEL)=$(HOLD_NEW)" \
	--base "$(HOLD_BASE_LABEL)=$(HOLD_BASE)" --stages "$(HOLD_STAGES)"

.PHONY: hold-buffers hold-buffers-fault

# Time every hold buffer of both layouts and tabulate them
# Each corner and mode is timed in a session of its own with that corner's views alone.
# The routed database on the first ECO round's extraction gives the endpoints that the
# round found narrow.
hold-buffers:
	@test -n "$(HOLD_BASE)" || { echo "hold-buffers: FAIL, HOLD_BASE must name the layout folder to compare with"; exit 1; }
	@mkdir -p $(HOLD_DIR)
	@for side in new base; do \
		folder=$$([ $$side = new ] && echo $(HOLD_NEW) || echo $(HOLD_BASE)); \
		for stage in $(HOLD_STAGES); do \
			echo "hold-buffers: listing the hold buffers of $$folder/$$stage.odb"; \
			HOLD_DB=$$folder/$$stage.odb HOLD_NAMES=$(HOLD_DIR)/$${side}_stage_$$stage.txt \
				$(LAYOUT) scripts/hold_buffers.tcl > $(HOLD_DIR)/$${side}_stage_$$stage.log 2>&1 \
				|| { tail -20 $(HOLD_DIR)/$${side}_stage_$$stage.log; exit 1; }; \
		done; \
		for mode in func shift; do \
			echo "hold-buffers: listing the narrow hold endpoints of $$folder/5_route.odb at the fast corner, $$mode mode"; \
			run=$${side}_round1_fast_$$mode; \
			HOLD_DB=$$folder/5_route.odb HOLD_SPEF=$$folder/eco_1_fast.spef HOLD_CORNER=fast HOLD_MODE=$$mode \
				HOLD_ENDS=$(HOLD_DIR)/$$run.tsv $(LAYOUT) scripts/hold_buffers.tcl > $(HOLD_DIR)/$$run.log 2>&1 \
				|| { tail -20 $(HOLD_DIR)/$$run.log; exit 1; }; \
		done; \
		for corner in slow fast; do \
			for mode in func shift; do \
				echo "hold-buffers: timing $$folder/final.odb at the $$corner corner, $$mode mode"; \
				run=$${side}_$${corner}_$$mode; \
				HOLD_DB=$$folder/final.odb HOLD_SPEF=$$folder/final_$$corner.spef HOLD_CORNER=$$corner HOLD_MODE=$$mode \
					HOLD_OUT=$(HOLD_DIR)/$$run.tsv HOLD_SINKS=$(HOLD_DIR)/$${side}_sinks_$${corner}_$$mode.tsv \
					$(LAYOUT) scripts/hold_buffers.tcl > $(HOLD_DIR)/$$run.log 2>&1 \
					|| { tail -20 $(HOLD_DIR)/$$run.log; exit 1; }; \
				grep "buffers written" $(HOLD_DIR)/$$run.log; \
			done; \
		done; \
	done
	$(HOLD_TABULATE) --lists $(HOLD_DIR) --output $(HOLD_TABLE) \
		--command "make hold-buffers HOLD_NEW=$(HOLD_NEW) HOLD_BASE=$(HOLD_BASE) HOLD_NEW_LABEL='$(HOLD_NEW_LABEL)' HOLD_BASE_LABEL='$(HOLD_BASE_LABEL)'"
	@head -1 $(HOLD_TABLE)

# Tabulate faulty copies of the lists
# A list with a line that does not parse and a list without buffers must each stop the
# tabulation.
hold-buffers-fault:
	@test -n "$(HOLD_BASE)" || { echo "hold-buffers-fault: FAIL, HOLD_BASE must name the layout folder of the lists"; exit 1; }
	@test -f $(HOLD_DIR)/new_fast_func.tsv || { echo "hold-buffers-fault: FAIL, no lists in $(HOLD_DIR), run make hold-buffers first"; exit 1; }
	@for fault in unparsed empty; do \
		copy=$(HOLD_DIR)/fault_$$fault; \
		rm -rf $$copy; mkdir -p $$copy; \
		cp $(HOLD_DIR)/*.tsv $(HOLD_DIR)/*_stage_*.txt $$copy/; \
		if [ $$fault = unparsed ]; then \
			printf 'hold99999\tsg13g2_buf_1\tnot a number\n' >> $$copy/new_fast_func.tsv; \
		else \
			grep "^#\|^buffer" $(HOLD_DIR)/new_fast_func.tsv > $$copy/new_fast_func.tsv; \
		fi; \
		if $(HOLD_TABULATE) --lists $$copy --output $$copy/hold_buffers.txt --command "make hold-buffers-fault" \
				> $$copy/tabulate.log 2>&1; then \
			echo "hold-buffers-fault: FAIL, the tabulation passed the $$fault list"; exit 1; \
		fi; \
		expected=$$([ $$fault = unparsed ] && echo "cannot parse line" || echo "no hold buffers listed"); \
		grep -q "FAIL.*$$expected" $$copy/tabulate.log \
			|| { echo "hold-buffers-fault: FAIL, the $$fault list stopped the tabulation for another reason"; tail -3 $$copy/tabulate.log; exit 1; }; \
		echo "hold-buffers-fault: $$fault list stopped the tabulation: $$(tail -1 $$copy/tabulate.log)"; \
	done
	@echo "hold-buffers-fault: PASS, both faulty lists stopped the tabulation"
