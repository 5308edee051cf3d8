# Simulator runs of the bench change that waits for the lock (tb/changes/cfg_clk_phase.patch)
#
# Each variant is a copy of the committed project with the change applied, and for two of
# them one more patch on top:
#   changed  the change as it stands
#   locked   tests/phase/locked_clocks.patch: no move and no placement, so that the clocks
#            are the locked bench's and only the crossing records are added
#   fault    tests/faults/bench_fixed_phase.patch: cfg_clk held at one phase against core_clk
# Every run of design.json runs at both periods of the grades.

POPPY ?= poppy
BENCH_CHANGE_DIR ?= $(BUILD)/bench-change
BENCH_CHANGE_PATCH = tb/changes/cfg_clk_phase.patch
BENCH_CHANGE_PERIODS = 7.5 6.666
BENCH_CHANGE_JOBS ?= 8
BENCH_CHANGE_TIMEOUT ?= 120
PHASE_DIR = $(BENCH_CHANGE_DIR)/phases
PHASE_VARIANT_PATCH_locked = tests/phase/locked_clocks.patch
PHASE_VARIANT_PATCH_fault = tests/faults/bench_fixed_phase.patch
PHASE_VARIANT_PATCH_changed =
# The locked clocks fail at 6.666 ns (the stall sweep); they run on to print every section
PHASE_VARIANT_ARGS_locked = +max_errors=1000000 +verilator+error+limit+1000000
PHASE_RUN_COUNT = $(call DESIGN_FIELD,len(d["bench"]["plusargs"]))
PHASE_RUNS = $(foreach period,$(BENCH_CHANGE_PERIODS),$(foreach run,$(shell seq 1 $(PHASE_RUN_COUNT)),$(period)/run$(run)))

.PHONY: bench-change-phases bench-change-fault

# Crossing records of the locked bench's clocks and of the change, at both periods
bench-change-phases:
	@echo "bench-change-phases: $(PHASE_RUN_COUNT) runs at $(BENCH_CHANGE_PERIODS) ns, locked clocks and changed bench"
	@rm -rf $(PHASE_DIR)/locked $(PHASE_DIR)/changed
	-@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -k -j $(BENCH_CHANGE_JOBS) \
	  $(PHASE_DIR)/locked/obj/bench $(PHASE_DIR)/changed/obj/bench
	-@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -k -j $(BENCH_CHANGE_JOBS) \
	  $(foreach run,$(PHASE_RUNS),$(PHASE_DIR)/locked/$(run).result $(PHASE_DIR)/changed/$(run).result)
	python3 scripts/phase_sections.py --runs $(PHASE_RUN_COUNT) --periods $(BENCH_CHANGE_PERIODS) \
	  --locked $(PHASE_DIR)/locked --changed $(PHASE_DIR)/changed --out $(PHASE_DIR)/phase_sections.rst

# The change with cfg_clk held at one phase: every run must fail, and at each period the
# section check must be among the failures
bench-change-fault:
	@echo "bench-change-fault: the changed bench with cfg_clk at one phase must fail its section check"
	@rm -rf $(PHASE_DIR)/fault
	-@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -k -j $(BENCH_CHANGE_JOBS) $(PHASE_DIR)/fault/obj/bench
	-@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -k -j $(BENCH_CHANGE_JOBS) \
	  $(foreach run,$(PHASE_RUNS),$(PHASE_DIR)/fault/$(run).result)
	python3 scripts/phase_sections.py --runs $(PHASE_RUN_COUNT) --periods $(BENCH_CHANGE_PERIODS) \
	  --fault $(PHASE_DIR)/fault --out $(PHASE_DIR)/fault.rst

# A copy of the committed project with the change and the variant's patch, and its bench
$(PHASE_DIR)/%/obj/bench:
	@rm -rf $(PHASE_DIR)/$* && mkdir -p $(PHASE_DIR)/$*/copy
	@git archive HEAD | tar -x -C $(PHASE_DIR)/$*/copy
	@patch -s -d $(PHASE_DIR)/$*/copy -p1 < $(BENCH_CHANGE_PATCH) || \
	  { echo "bench-change: $*: $(BENCH_CHANGE_PATCH) does not apply"; exit 1; }
	@for extra in $(PHASE_VARIANT_PATCH_$*); do \
	  patch -s -d $(PHASE_DIR)/$*/copy -p1 < $$extra || { echo "bench-change: $*: $$extra does not apply"; exit 1; }; done
	@echo "bench-change: $*: building"
	@cd $(PHASE_DIR)/$*/copy && $(POPPY) verilate --binary --timing --assert -j 1 --timescale $(BENCH_TIMESCALE) \
	  -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL --x-initial unique --x-assign unique \
	  --Mdir $(abspath $(PHASE_DIR))/$*/obj --top-module $(BENCH_TOP) -o bench \
	  $(BENCH_RTL) $(BENCH_CELLS) $(BENCH_FILES) > $(abspath $(PHASE_DIR))/$*/build.log 2>&1 || \
	  { echo "bench-change: $*: build failed, see $(PHASE_DIR)/$*/build.log"; exit 1; }

# One run at one period; the result file holds PASS or FAIL and the first failure
$(PHASE_DIR)/%.result:
	@variant=$(firstword $(subst /, ,$*)); period=$(word 2,$(subst /, ,$*)); run=$(patsubst run%,%,$(*F)); \
	log=$(PHASE_DIR)/$*.log; mkdir -p $(PHASE_DIR)/$$variant/$$period; \
	args=$$(python3 -c 'import json, sys; print(json.load(open("$(DESIGN_DESCRIPTION)"))["bench"]["plusargs"][int(sys.argv[1]) - 1])' $$run); \
	name=$$(echo "$$args" | sed 's/^+//; s/ +/,/g'); \
	case $$variant in locked) extra="$(PHASE_VARIANT_ARGS_locked)";; *) extra="";; esac; \
	start=$$(date +%s.%N); \
	(cd $(PHASE_DIR)/$$variant/copy && timeout $(BENCH_CHANGE_TIMEOUT) $(abspath $(PHASE_DIR))/$$variant/obj/bench \
	  $$args $$extra +period_ns=$$period) > $$log 2>&1; status=$$?; \
	seconds=$$(awk "BEGIN { print $$(date +%s.%N) - $$start }"); \
	reason=""; \
	if [ $$status -ne 0 ]; then reason="exit $$status"; \
	elif [ "$$(grep '^BENCH ' $$log | tail -n 1)" != "BENCH PASS" ]; then reason="no BENCH PASS"; \
	elif grep -q 'BENCH FAIL\|%Error\|%Fatal\|Assertion failed' $$log; then reason="error message"; fi; \
	first=$$(grep -m 1 'BENCH FAIL' $$log | sed 's/ (test .*//'); \
	if [ -z "$$reason" ]; then verdict=PASS; else verdict="FAIL ($$reason$${first:+, $$first})"; fi; \
	printf '%s\n%s %s %s\n' "$$verdict" $$variant $$period "$$name" > $@; \
	printf 'bench-change: %s, %s ns, %s: %s, %.1f s\n' $$variant $$period "$$name" "$$verdict" $$seconds
