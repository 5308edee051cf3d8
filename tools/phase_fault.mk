# The bench with cfg_clk held at one phase against core_clk (tests/faults/bench_fixed_phase.patch)
#
# The same patch is the [[fault]] of both sign-off configurations. This plants it in a copy of
# the committed project, builds the bench as bench.mk does (from the files that both design
# descriptions share), and runs test=cfg_reset at the 150 MHz grade's period. The run must
# fail, and fail first on the bench's phase section check, whose message the log quotes. The
# backpressure run would fail on the stall sweep whatever the section check did, so it is
# not the run of this fault.

POPPY ?= poppy
PHASE_FAULT_DIR ?= $(BUILD)/phase-fault
PHASE_FAULT_PATCH = tests/faults/bench_fixed_phase.patch
PHASE_FAULT_DESIGN = design_150.json
PHASE_FAULT_RUN = test=cfg_reset,seed=8
PHASE_FAULT_TIMEOUT ?= 120

.PHONY: bench-phase-fault
bench-phase-fault:
	@echo "bench-phase-fault: $(PHASE_FAULT_RUN) at the period of $(PHASE_FAULT_DESIGN) with $(PHASE_FAULT_PATCH) must fail its section check"
	@rm -rf $(PHASE_FAULT_DIR) && mkdir -p $(PHASE_FAULT_DIR)/copy
	@git archive HEAD | tar -x -C $(PHASE_FAULT_DIR)/copy
	@patch -s -d $(PHASE_FAULT_DIR)/copy -p1 < $(PHASE_FAULT_PATCH) || \
	  { echo "bench-phase-fault: $(PHASE_FAULT_PATCH) does not apply"; exit 1; }
	@echo "bench-phase-fault: building the bench"
	@cd $(PHASE_FAULT_DIR)/copy && $(POPPY) verilate --binary --timing --assert -j 1 --timescale $(BENCH_TIMESCALE) \
	  -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL --x-initial unique --x-assign unique \
	  --Mdir $(abspath $(PHASE_FAULT_DIR))/obj --top-module $(BENCH_TOP) -o bench \
	  $(BENCH_RTL) $(BENCH_CELLS) $(BENCH_FILES) > $(abspath $(PHASE_FAULT_DIR))/build.log 2>&1 || \
	  { echo "bench-phase-fault: build failed, see $(PHASE_FAULT_DIR)/build.log"; exit 1; }
	@args=$$(python3 -c 'import json, sys; runs = json.load(open("$(PHASE_FAULT_DESIGN)"))["bench"]["plusargs"]; \
	  hits = [r for r in runs if r.lstrip("+").replace(" +", ",") == sys.argv[1]]; print(hits[0] if len(hits) == 1 else "")' $(PHASE_FAULT_RUN)); \
	[ -n "$$args" ] || { echo "bench-phase-fault: $(PHASE_FAULT_RUN) is not a run of $(PHASE_FAULT_DESIGN)"; exit 1; }; \
	period=$$(python3 -c 'import json; print(json.load(open("$(PHASE_FAULT_DESIGN)"))["clocks"][0]["period_ns"])'); \
	log=$(PHASE_FAULT_DIR)/run.log; \
	(cd $(PHASE_FAULT_DIR)/copy && timeout $(PHASE_FAULT_TIMEOUT) $(abspath $(PHASE_FAULT_DIR))/obj/bench $$args +period_ns=$$period) \
	  > $$log 2>&1; status=$$?; \
	if [ $$status -eq 0 ] && [ "$$(grep '^BENCH ' $$log | tail -n 1)" = "BENCH PASS" ]; then \
	  echo "bench-phase-fault: the run passed at $$period ns with cfg_clk at one phase"; exit 1; fi; \
	[ $$status -ne 124 ] || { echo "bench-phase-fault: the run timed out, see $$log"; exit 1; }; \
	grep -q 'BENCH FAIL' $$log || { echo "bench-phase-fault: the run ended (exit $$status) without a BENCH FAIL, see $$log"; exit 1; }; \
	first=$$(grep -m 1 'BENCH FAIL' $$log); \
	echo "bench-phase-fault: first failure at $$period ns: $$first"; \
	echo "$$first" | grep -q 'BENCH FAIL: phase section .*: no crossing event in third [012] of the core_clk period' || \
	  { echo "bench-phase-fault: the run failed, but not first on the phase section check"; exit 1; }; \
	echo "bench-phase-fault: failed as expected, on the section check"

