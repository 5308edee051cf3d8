# Mask list of a metal-only change

# Base release and the kit's layer table
MASK_BASE_GDS ?= build/base/build/sdm/final.gds
MASK_LAYER_TABLE ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp
MASK_FAULT_DIR ?= $(RESULTS_DIR)/mask_fault
MASK_DIFF = $(PYTHON_EXE) scripts/mask_diff.py --map $(GDS_LAYER_MAP) --layers $(MASK_LAYER_TABLE)
MASK_FAULT = $(PYTHON_EXE) scripts/mask_fault.py --lef $(SC_LEF) --map $(GDS_LAYER_MAP)

.PHONY: mask-list mask-list-fault

# Layers of the final layout that differ from the base release
# Both layouts are read as they stand and have no rule here, so that checking a copied
# layout never starts the flow to rebuild it.
mask-list:
	@echo "mask-list: comparing $(RESULTS_DIR)/final.gds with $(MASK_BASE_GDS)"
	@$(MASK_DIFF) $(MASK_BASE_GDS) $(RESULTS_DIR)/final.gds $(RESULTS_DIR)/mask_list.rpt \
		> $(RESULTS_DIR)/mask_list.log 2>&1; status=$$?; \
	awk '$$1 == "layer" && $$2 == "gds" || NF > 2 && $$(NF - 1) == "yes"' $(RESULTS_DIR)/mask_list.log; \
	grep -E "^mask-diff: (instance|changed|FAIL|PASS)|^mask:" $(RESULTS_DIR)/mask_list.log \
		|| echo "mask-list: FAIL, the comparison ended early, see $(RESULTS_DIR)/mask_list.log"; \
	echo "mask-list: report in $(RESULTS_DIR)/mask_list.rpt"; \
	exit $$status

# Show that the mask list passes the layout against itself and with a wire added, and fails
# on a standard cell moved by one site
mask-list-fault:
	@mkdir -p $(MASK_FAULT_DIR)
	@echo "mask-list-fault: comparing $(RESULTS_DIR)/final.gds with itself"
	@$(MASK_DIFF) $(RESULTS_DIR)/final.gds $(RESULTS_DIR)/final.gds $(MASK_FAULT_DIR)/mask_list_same.rpt \
		> $(MASK_FAULT_DIR)/mask_list_same.log 2>&1 \
		|| { tail -3 $(MASK_FAULT_DIR)/mask_list_same.log; echo "mask-list-fault: the layout failed against itself"; exit 1; }
	@tail -1 $(MASK_FAULT_DIR)/mask_list_same.log
	@grep -qx "mask: 0 layers changed" $(MASK_FAULT_DIR)/mask_list_same.log \
		|| { echo "mask-list-fault: the layout differs from itself"; exit 1; }
	$(MASK_FAULT) wire $(RESULTS_DIR)/final.gds $(MASK_FAULT_DIR)/wire.gds
	@$(MASK_DIFF) $(RESULTS_DIR)/final.gds $(MASK_FAULT_DIR)/wire.gds $(MASK_FAULT_DIR)/mask_list_wire.rpt \
		> $(MASK_FAULT_DIR)/mask_list_wire.log 2>&1 \
		|| { tail -3 $(MASK_FAULT_DIR)/mask_list_wire.log; echo "mask-list-fault: the added wire failed"; exit 1; }
	@tail -1 $(MASK_FAULT_DIR)/mask_list_wire.log
	@grep -qx "mask: 2 layers changed: Metal2, Via1" $(MASK_FAULT_DIR)/mask_list_wire.log \
		|| { echo "mask-list-fault: the added wire was not listed as Metal2 and Via1"; exit 1; }
	$(MASK_FAULT) move $(RESULTS_DIR)/final.gds $(MASK_FAULT_DIR)/moved.gds
	@$(MASK_DIFF) $(RESULTS_DIR)/final.gds $(MASK_FAULT_DIR)/moved.gds $(MASK_FAULT_DIR)/mask_list_moved.rpt \
		> $(MASK_FAULT_DIR)/mask_list_moved.log 2>&1; status=$$?; \
	grep -E "^mask-diff: (instance|FAIL)|^mask:" $(MASK_FAULT_DIR)/mask_list_moved.log; \
	if [ $$status = 0 ]; then echo "mask-list-fault: the moved cell passed"; exit 1; fi; \
	if [ $$status != 1 ]; then echo "mask-list-fault: the comparison did not run"; exit 1; fi; \
	if ! grep -q "^mask-diff: instance .* moved from " $(MASK_FAULT_DIR)/mask_list_moved.log \
			|| ! grep -q "^mask-diff: FAIL, .*(front end)" $(MASK_FAULT_DIR)/mask_list_moved.log; then \
		echo "mask-list-fault: the moved cell was not named, or no front-end layer changed"; exit 1; fi
	@echo "mask-list-fault: failed as expected"
