# Reset from random start states
# The locked bench's both_resets run asserts both resets before the first clock edge, so that
# they act on any start state, and the sign-off command runs it from one random start
# (+verilator+rand+reset+2 +verilator+seed+10). This check builds the bench as bench-lanes
# does, at the block's own lane count, and runs that entry from RESET_STARTS random starts,
# each with its own +verilator+seed. Every start must pass. The fault target builds it on
# copies of the RTL with one fault each, and every one must fail from at least one start:
# the reset-open clock gates kept closed in the reset, and CTRL.freeze without its reset,
# a mutant that the sign-off command's draw at 6.666 ns does not catch.

RESET_STARTS ?= 100
RESET_STARTS_JOBS ?= 4
RESET_STARTS_TIMEOUT ?= 120
RESET_STARTS_DIR ?= $(BUILD)/reset-starts
RESET_STARTS_FAULT_DIR ?= $(BUILD)/reset-starts-fault
RESET_STARTS_FAULTS ?= reset_gate_closed freeze_lost_reset
RESET_STARTS_RUN = $(call DESIGN_FIELD,[a for a in d["bench"]["plusargs"] if "+test=both_resets" in a.split()][0])

# Build the bench from the sources in folder $(1) into $(2)
define reset_starts_build
	@mkdir -p $(2)/obj
	@$(POPPY) verilate --binary --timing --assert -j 1 --timescale $(BENCH_TIMESCALE) \
	  -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL --x-initial unique --x-assign unique \
	  --Mdir $(2)/obj --top-module $(BENCH_TOP) -o bench \
	  $(addprefix $(1)/,$(BENCH_RTL) $(BENCH_FILES)) $(BENCH_CELLS) > $(2)/build.log 2>&1 || \
	  { echo "reset-starts: build failed, see $(2)/build.log"; exit 1; }
endef

# Run the bench of folder $(1) from every start; exit 1 where any start fails
define reset_starts_run
	@args="$(RESET_STARTS_RUN)"; \
	case "$$args" in *+test=both_resets*) ;; *) echo "reset-starts: FAIL, no both_resets entry in $(DESIGN_DESCRIPTION)"; exit 1;; esac; \
	args=$$(echo "$$args" | sed 's/+verilator+seed+[0-9]*//; s/+verilator+rand+reset+[0-9]*//; s/  */ /g; s/ *$$//'); \
	seq 1 $(RESET_STARTS) | xargs -P $(RESET_STARTS_JOBS) -I{} sh -c \
	  'timeout $(RESET_STARTS_TIMEOUT) $(1)/obj/bench '"$$args"' +verilator+rand+reset+2 +verilator+seed+{} \
	   +period_ns=$(BENCH_PERIOD) > $(1)/start{}.log 2>&1; echo $$? > $(1)/start{}.status'; \
	passed=0; failed=""; \
	for start in $$(seq 1 $(RESET_STARTS)); do \
	  log=$(1)/start$$start.log; \
	  if [ "$$(cat $(1)/start$$start.status 2>/dev/null)" = 0 ] && \
	     [ "$$(grep '^BENCH ' $$log | tail -n 1)" = "BENCH PASS" ] && \
	     ! grep -q 'BENCH FAIL\|%Error\|%Fatal\|Assertion failed' $$log; then \
	    passed=$$((passed + 1)); \
	  else \
	    failed="$$failed $$start"; \
	    echo "reset-starts: start $$start: $$(grep -m 1 'BENCH FAIL' $$log | sed 's/ (test .*//' || true)"; \
	  fi; \
	done; \
	if [ -z "$$failed" ]; then \
	  echo "reset-starts: PASS, $$passed of $(RESET_STARTS) random starts of both_resets passed ($$args)"; \
	else \
	  echo "reset-starts: FAIL, $$passed of $(RESET_STARTS) random starts passed, failed:$$failed"; exit 1; \
	fi
endef

.PHONY: reset-starts reset-starts-fault
reset-starts:
	@rm -rf $(RESET_STARTS_DIR)
	@echo "reset-starts: building the bench"
	$(call reset_starts_build,.,$(RESET_STARTS_DIR))
	$(call reset_starts_run,$(RESET_STARTS_DIR))

reset-starts-fault:
	@for fault in $(RESET_STARTS_FAULTS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) reset-starts-fault-one RESET_STARTS_FAULT=$$fault || exit 1; \
	done

# One fault: the bench built on a patched copy of the RTL must fail from some start
.PHONY: reset-starts-fault-one
reset-starts-fault-one:
	@rm -rf $(RESET_STARTS_FAULT_DIR)/$(RESET_STARTS_FAULT) && mkdir -p $(RESET_STARTS_FAULT_DIR)/$(RESET_STARTS_FAULT)/src
	@cp -r rtl tb model $(RESET_STARTS_FAULT_DIR)/$(RESET_STARTS_FAULT)/src/
	@patch -s -d $(RESET_STARTS_FAULT_DIR)/$(RESET_STARTS_FAULT)/src -p1 < tests/faults/$(RESET_STARTS_FAULT).patch
	@if diff -rq rtl $(RESET_STARTS_FAULT_DIR)/$(RESET_STARTS_FAULT)/src/rtl > /dev/null; then \
	  echo "reset-starts-fault: $(RESET_STARTS_FAULT): the patch changed nothing"; exit 1; fi
	@echo "reset-starts-fault: $(RESET_STARTS_FAULT): building the bench ($$(head -n 1 tests/faults/$(RESET_STARTS_FAULT).patch))"
	$(call reset_starts_build,$(RESET_STARTS_FAULT_DIR)/$(RESET_STARTS_FAULT)/src,$(RESET_STARTS_FAULT_DIR)/$(RESET_STARTS_FAULT))
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) reset-starts-only \
	    RESET_STARTS_ONLY_DIR=$(RESET_STARTS_FAULT_DIR)/$(RESET_STARTS_FAULT) > $(RESET_STARTS_FAULT_DIR)/$(RESET_STARTS_FAULT)/run.log 2>&1; then \
	  cat $(RESET_STARTS_FAULT_DIR)/$(RESET_STARTS_FAULT)/run.log; \
	  echo "reset-starts-fault: $(RESET_STARTS_FAULT): the check passed on a bad input"; exit 1; fi
	@grep '^reset-starts: FAIL' $(RESET_STARTS_FAULT_DIR)/$(RESET_STARTS_FAULT)/run.log || \
	  { cat $(RESET_STARTS_FAULT_DIR)/$(RESET_STARTS_FAULT)/run.log; \
	    echo "reset-starts-fault: $(RESET_STARTS_FAULT): the check ended without its result line"; exit 1; }
	@echo "reset-starts-fault: $(RESET_STARTS_FAULT): failed as expected"

# The runs alone, on a bench already built in RESET_STARTS_ONLY_DIR
.PHONY: reset-starts-only
reset-starts-only:
	$(call reset_starts_run,$(RESET_STARTS_ONLY_DIR))
