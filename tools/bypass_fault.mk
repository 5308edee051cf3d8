# Bypass faults of the stream FIFOs (tests/faults/no_sym_bypass.patch, no_llr_bypass.patch)
#
# Both patches are [[fault]] entries of both sign-off configurations, which the workload run
# must catch. For the test command this plants each, and nothing else, in a copy of the
# committed project, builds the bench as bench.mk does (from the files that both design
# descriptions share), and runs test=workload,seed=1 at the 150 MHz grade's period. Each run
# must fail, and fail first on the bench's latency check, whose message the log quotes.
# bypass-faults-fault puts a patch that changes only a comment in a fault's place, and the
# target must then fail.

POPPY ?= poppy
BYPASS_FAULT_DIR ?= $(BUILD)/bypass-faults
BYPASS_FAULTS ?= tests/faults/no_sym_bypass.patch tests/faults/no_llr_bypass.patch
BYPASS_FAULT_DESIGN = design_150.json
BYPASS_FAULT_RUN = test=workload,seed=1
BYPASS_FAULT_TIMEOUT ?= 300
BYPASS_FAULT_JOBS ?= 2

.PHONY: bypass-faults bypass-faults-fault
bypass-faults:
	@echo "bypass-faults: $(BYPASS_FAULT_RUN) at the period of $(BYPASS_FAULT_DESIGN) with each of $(BYPASS_FAULTS) must fail first on the latency check"
	@[ -n "$(strip $(BYPASS_FAULTS))" ] || { echo "bypass-faults: no fault patch given"; exit 1; }
	@rm -rf $(BYPASS_FAULT_DIR) && mkdir -p $(BYPASS_FAULT_DIR)
	@args=$$(python3 -c 'import json, sys; runs = json.load(open("$(BYPASS_FAULT_DESIGN)"))["bench"]["plusargs"]; \
	  hits = [r for r in runs if r.lstrip("+").replace(" +", ",") == sys.argv[1]]; print(hits[0] if len(hits) == 1 else "")' $(BYPASS_FAULT_RUN)); \
	[ -n "$$args" ] || { echo "bypass-faults: $(BYPASS_FAULT_RUN) is not a run of $(BYPASS_FAULT_DESIGN)"; exit 1; }; \
	period=$$(python3 -c 'import json; print(json.load(open("$(BYPASS_FAULT_DESIGN)"))["clocks"][0]["period_ns"])'); \
	for fault in $(BYPASS_FAULTS); do \
	  name=$$(basename $$fault .patch); dir=$(abspath $(BYPASS_FAULT_DIR))/$$name; \
	  echo "$$fault $$name $$dir"; \
	done > $(BYPASS_FAULT_DIR)/faults; \
	while read fault name dir; do \
	  ( mkdir -p $$dir/copy && git archive HEAD | tar -x -C $$dir/copy && \
	    { patch -s -d $$dir/copy -p1 < $$fault || { echo "bypass-faults: $$name: $$fault does not apply" > $$dir/result; exit 1; }; } && \
	    cd $$dir/copy && $(POPPY) verilate --binary --timing --assert -j 1 --timescale $(BENCH_TIMESCALE) \
	      -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL --x-initial unique --x-assign unique \
	      --Mdir $$dir/obj --top-module $(BENCH_TOP) -o bench \
	      $(BENCH_RTL) $(BENCH_CELLS) $(BENCH_FILES) > $$dir/build.log 2>&1 || \
	      { echo "bypass-faults: $$name: build failed, see $$dir/build.log" > $$dir/result; exit 1; }; \
	    log=$$dir/run.log; \
	    timeout $(BYPASS_FAULT_TIMEOUT) $$dir/obj/bench $$args +period_ns=$$period > $$log 2>&1; status=$$?; \
	    if [ $$status -eq 0 ] && [ "$$(grep '^BENCH ' $$log | tail -n 1)" = "BENCH PASS" ]; then \
	      echo "bypass-faults: $$name: the run passed at $$period ns" > $$dir/result; exit 1; fi; \
	    [ $$status -ne 124 ] || { echo "bypass-faults: $$name: the run timed out, see $$log" > $$dir/result; exit 1; }; \
	    first=$$(grep -m 1 'BENCH FAIL' $$log); \
	    [ -n "$$first" ] || { echo "bypass-faults: $$name: the run ended (exit $$status) without a BENCH FAIL, see $$log" > $$dir/result; exit 1; }; \
	    if echo "$$first" | grep -q '^BENCH FAIL: latency: LLR word'; then \
	      echo "bypass-faults: $$name: caught at $$period ns: $$first" > $$dir/result; \
	    else echo "bypass-faults: $$name: the run failed, but not first on the latency check: $$first" > $$dir/result; exit 1; fi \
	  ) < /dev/null & \
	  if [ $$(jobs -r | wc -l) -ge $(BYPASS_FAULT_JOBS) ]; then wait -n; fi; \
	done < $(BYPASS_FAULT_DIR)/faults; wait; \
	status=0; \
	while read fault name dir; do \
	  if [ -s $$dir/result ]; then cat $$dir/result; else echo "bypass-faults: $$name: no result"; status=1; fi; \
	  grep -q ': caught at ' $$dir/result 2>/dev/null || status=1; \
	done < $(BYPASS_FAULT_DIR)/faults; \
	[ $$status -eq 0 ] && echo "bypass-faults: every fault was caught on the latency check" || { echo "bypass-faults: FAIL"; exit 1; }

# With a patch that adds only a comment line to the input FIFO in a fault's place, the
# target must fail
BYPASS_FAULTS_FAULT_DIR = $(BUILD)/bypass-faults-fault
bypass-faults-fault:
	@rm -rf $(BYPASS_FAULTS_FAULT_DIR) && mkdir -p $(BYPASS_FAULTS_FAULT_DIR)/a/rtl $(BYPASS_FAULTS_FAULT_DIR)/b/rtl
	@cp rtl/sdm_sym_in.sv $(BYPASS_FAULTS_FAULT_DIR)/a/rtl/ && cp rtl/sdm_sym_in.sv $(BYPASS_FAULTS_FAULT_DIR)/b/rtl/
	@echo "// a comment that changes nothing" >> $(BYPASS_FAULTS_FAULT_DIR)/b/rtl/sdm_sym_in.sv
	@cd $(BYPASS_FAULTS_FAULT_DIR) && { diff -u a/rtl/sdm_sym_in.sv b/rtl/sdm_sym_in.sv > comment_only.patch; [ $$? -eq 1 ]; } || \
	  { echo "bypass-faults-fault: the comment-only patch could not be written"; exit 1; }
	@if $(MAKE) --no-print-directory bypass-faults BYPASS_FAULTS=$(abspath $(BYPASS_FAULTS_FAULT_DIR))/comment_only.patch \
	  BYPASS_FAULT_DIR=$(BYPASS_FAULTS_FAULT_DIR)/run > $(BYPASS_FAULTS_FAULT_DIR)/run.log 2>&1; then \
	  cat $(BYPASS_FAULTS_FAULT_DIR)/run.log; echo "bypass-faults-fault: a comment-only patch passed as a fault"; exit 1; fi; \
	line=$$(grep -m 1 'comment_only: ' $(BYPASS_FAULTS_FAULT_DIR)/run.log); \
	echo "$$line" | grep -q 'the run passed at' || \
	  { cat $(BYPASS_FAULTS_FAULT_DIR)/run.log; echo "bypass-faults-fault: the target failed, but not because the run passed"; exit 1; }; \
	echo "bypass-faults-fault: a comment-only patch was caught: $$line"
