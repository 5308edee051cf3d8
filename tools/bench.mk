# Bench at other lane counts

POPPY ?= poppy
BENCH_LANES ?= 4 5
BENCH_LANES_JOBS ?= 4
BENCH_LANES_DIR ?= $(BUILD)/bench-lanes
BENCH_LANES_PLUSARGS ?=

# Read one field of design.json
DESIGN_FIELD = $(shell python3 -c 'import json; d = json.load(open("$(DESIGN_DESCRIPTION)")); print($(1))')

BENCH_RTL = $(call DESIGN_FIELD,*d["files"])
BENCH_FILES = $(call DESIGN_FIELD,*d["bench"]["files"])
BENCH_TOP = $(call DESIGN_FIELD,d["bench"]["top"])
BENCH_TIMESCALE = $(call DESIGN_FIELD,d["bench"]["timescale"])
BENCH_PERIOD = $(call DESIGN_FIELD,d["clocks"][0]["period_ns"])
BENCH_RUN_COUNT = $(call DESIGN_FIELD,len(d["bench"]["plusargs"]))

# Every run of design.json at each lane count, self-checking against the model
.PHONY: bench-lanes bench-lanes-fault
bench-lanes:
	@echo "bench-lanes: $(BENCH_RUN_COUNT) runs at LANES $(BENCH_LANES), $(BENCH_LANES_JOBS) at a time"
	@[ "$(BENCH_RUN_COUNT)" -gt 0 ] 2>/dev/null || { echo "bench-lanes: FAIL, no runs read from $(DESIGN_DESCRIPTION)"; exit 1; }

# Start from empty folders
	@rm -rf $(foreach lanes,$(BENCH_LANES),$(BENCH_LANES_DIR)/$(lanes))
	@mkdir -p $(BENCH_LANES_DIR) && date +%s > $(BENCH_LANES_DIR)/started

# Build every lane count, then run every entry. A missing result counts as a failure.
	-@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -k -j $(BENCH_LANES_JOBS) \
	  $(foreach lanes,$(BENCH_LANES),$(BENCH_LANES_DIR)/$(lanes)/obj/bench)
	-@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -k -j $(BENCH_LANES_JOBS) \
	  $(foreach lanes,$(BENCH_LANES),$(foreach run,$(shell seq 1 $(BENCH_RUN_COUNT)),$(BENCH_LANES_DIR)/$(lanes)/run$(run).result))

# Sum up in one line
	@total=0; passed=0; failed=""; \
	for result in $(foreach lanes,$(BENCH_LANES),$(foreach run,$(shell seq 1 $(BENCH_RUN_COUNT)),$(BENCH_LANES_DIR)/$(lanes)/run$(run).result)); do \
	  total=$$((total + 1)); \
	  if [ "$$(head -n 1 $$result 2>/dev/null)" = PASS ]; then passed=$$((passed + 1)); \
	  else failed="$$failed, $$(sed -n 2p $$result 2>/dev/null || echo $$result)"; fi; \
	done; \
	seconds=$$(($$(date +%s) - $$(cat $(BENCH_LANES_DIR)/started))); \
	if [ $$passed -eq $$total ]; then \
	  echo "bench-lanes: PASS, $$passed of $$total runs at LANES $(BENCH_LANES) in $$seconds s"; \
	else \
	  echo "bench-lanes: FAIL, $$passed of $$total runs passed at LANES $(BENCH_LANES) in $$seconds s (failed: $${failed#, })"; \
	  exit 1; \
	fi

# Build the bench on a copy of the top with its lane count changed
BENCH_CELLS = tb/cells/sg13g2_slgcp_1.v $(SRAM_MODELS)

$(BENCH_LANES_DIR)/%/obj/bench:
	@mkdir -p $(BENCH_LANES_DIR)/$*/obj
	@sed 's/^\(  parameter int LANES = \)[0-9]*$$/\1$*/' rtl/sdm.sv > $(BENCH_LANES_DIR)/$*/sdm.sv
	@grep -q '^  parameter int LANES = $*$$' $(BENCH_LANES_DIR)/$*/sdm.sv || \
	  { echo "bench-lanes: LANES $*: no LANES parameter to set in rtl/sdm.sv"; exit 1; }
	@echo "bench-lanes: LANES $*: building"
	@$(POPPY) verilate --binary --timing --assert -j 1 --timescale $(BENCH_TIMESCALE) \
	  -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL --x-initial unique --x-assign unique \
	  --Mdir $(BENCH_LANES_DIR)/$*/obj --top-module $(BENCH_TOP) -o bench \
	  $(patsubst rtl/sdm.sv,$(BENCH_LANES_DIR)/$*/sdm.sv,$(BENCH_RTL)) $(BENCH_CELLS) $(BENCH_FILES) \
	  > $(BENCH_LANES_DIR)/$*/build.log 2>&1 || \
	  { echo "bench-lanes: LANES $*: build failed, see $(BENCH_LANES_DIR)/$*/build.log"; exit 1; }

# Run one entry of the list. It passes on exit 0 with BENCH PASS as its last verdict,
# no failure or assertion message, and the lane count read from ID.
BENCH_LANES_TIMEOUT ?= 120

$(BENCH_LANES_DIR)/%.result:
	@lanes=$(*D); run=$(patsubst run%,%,$(*F)); log=$(BENCH_LANES_DIR)/$*.log; \
	args=$$(python3 -c 'import json, sys; print(json.load(open("$(DESIGN_DESCRIPTION)"))["bench"]["plusargs"][int(sys.argv[1]) - 1])' $$run); \
	name=$$(echo "$$args" | sed 's/^+//; s/ +/,/g'); \
	start=$$(date +%s.%N); \
	timeout $(BENCH_LANES_TIMEOUT) $(BENCH_LANES_DIR)/$$lanes/obj/bench $$args $(BENCH_LANES_PLUSARGS) \
	  +period_ns=$(BENCH_PERIOD) > $$log 2>&1; status=$$?; \
	seconds=$$(awk "BEGIN { print $$(date +%s.%N) - $$start }"); \
	reason=""; \
	if [ $$status -ne 0 ]; then reason="exit $$status"; \
	elif [ "$$(grep '^BENCH ' $$log | tail -n 1)" != "BENCH PASS" ]; then reason="no BENCH PASS"; \
	elif grep -q 'BENCH FAIL\|%Error\|%Fatal\|Assertion failed' $$log; then reason="error message"; \
	elif ! grep -q "ID [0-9a-f]*, $$lanes lanes" $$log; then reason="ID does not read $$lanes lanes"; fi; \
	first=$$(grep -m 1 'BENCH FAIL' $$log | sed 's/ (test .*//'); \
	if [ -z "$$reason" ]; then verdict=PASS; else verdict="FAIL ($$reason$${first:+, $$first})"; fi; \
	printf '%s\nLANES %s %s\n' "$$verdict" $$lanes "$$name" > $@; \
	printf 'bench-lanes: LANES %s, %s: %s, %.1f s\n' $$lanes "$$name" "$$verdict" $$seconds

# The model built for 3 lanes against the RTL at 4 and 5 must fail
BENCH_FAULT_DIR = $(BENCH_LANES_DIR)/fault

bench-lanes-fault:
	@echo "bench-lanes-fault: bench-lanes with the model built for 3 lanes must fail"
	@mkdir -p $(BENCH_FAULT_DIR)
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) bench-lanes \
	    BENCH_LANES_DIR=$(BENCH_FAULT_DIR) BENCH_LANES_PLUSARGS=+model_lanes=3 \
	    > $(BENCH_FAULT_DIR)/bench-lanes.log 2>&1; then \
	  cat $(BENCH_FAULT_DIR)/bench-lanes.log; echo "bench-lanes-fault: bench-lanes passed on a bad input"; exit 1; \
	fi
	@grep -h 'LANES .*: FAIL' $(BENCH_FAULT_DIR)/bench-lanes.log | head -n 3
	@grep '^bench-lanes: FAIL' $(BENCH_FAULT_DIR)/bench-lanes.log || \
	  { echo "bench-lanes-fault: bench-lanes ended without its result line"; exit 1; }
	@echo "bench-lanes-fault: failed as expected"
