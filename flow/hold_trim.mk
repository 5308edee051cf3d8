# Hold buffer trim on the routed database

# Settings
# A grade or derivative that sets FINISH_FROM = hold_trim finishes the trimmed database.
# Its settings file is read before this one, so the settings here are defaults only.
# A removal is kept where every endpoint behind it keeps its hold margin plus
# HOLD_TRIM_HOLD_GUARD (and HOLD_TRIM_SRAM_GUARD more at SRAM pins) and its setup slack over
# HOLD_TRIM_SETUP_GUARD, timed with no wire on the merged net. The trimmed database is
# extracted and timed again, and up to HOLD_TRIM_PUT_BACK_ROUNDS rounds put back the
# removals behind any endpoint under its margin or under zero setup slack. Endpoints
# under HOLD_TRIM_WATCH of slack are written to the timing reports.
HOLD_TRIM_SETUP_GUARD ?= 0.2
HOLD_TRIM_HOLD_GUARD ?= 0.01
HOLD_TRIM_SRAM_GUARD ?= 0.015
HOLD_TRIM_PUT_BACK_ROUNDS ?= 2
HOLD_TRIM_WATCH ?= 0.3
export HOLD_TRIM_SETUP_GUARD HOLD_TRIM_HOLD_GUARD HOLD_TRIM_SRAM_GUARD HOLD_TRIM_WATCH

HOLD_TRIM := $(RESULTS_DIR)/hold_trim
HOLD_TRIM_SCENES := slow fast shift_slow shift_fast
HOLD_TRIM_CHECK = $(PYTHON_EXE) scripts/hold_trim_check.py

$(STAMPS)/hold_trim.settings: SETTINGS = $(HOLD_TRIM_SETUP_GUARD) $(HOLD_TRIM_HOLD_GUARD) $(HOLD_TRIM_SRAM_GUARD) \
	$(HOLD_TRIM_PUT_BACK_ROUNDS) $(HOLD_TRIM_WATCH) $(HOLD_MARGIN) $(SRAM_HOLD_MARGIN) $(FAST_LIB_FILES) $(RCX_RULES) \
	$(ANTENNA_RATIO_MARGIN) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER)

# One step of flow/hold_trim.tcl: step, database, SPEF prefix, log, further variables
hold_trim_step = HOLD_TRIM_STEP=$(1) HOLD_TRIM_INPUT=$(2) HOLD_TRIM_SPEF_SLOW=$(3)_slow.spef \
	HOLD_TRIM_SPEF_FAST=$(3)_fast.spef $(5) $(LAYOUT) flow/hold_trim.tcl > $(4) 2>&1 || { tail -20 $(4); exit 1; }

# Timing of a database, each scene in a session of its own and all four in one: database,
# SPEF prefix, report prefix, list of removed buffers (empty before the trim), list of
# those put back
hold_trim_time = for scene in $(HOLD_TRIM_SCENES) all; do \
	$(call hold_trim_step,time,$(1),$(2),$(3)_$$scene.log,HOLD_TRIM_SCENE=$$scene HOLD_TRIM_REMOVED=$(strip $(4)) \
		HOLD_TRIM_PUT_BACK=$(strip $(5)) HOLD_TRIM_REPORT=$(3)_$$scene.tsv); \
	done

# Extraction of a database: database, SPEF prefix
hold_trim_extract = EXTRACT_DB=$(1) EXTRACT_PREFIX=$(2) $(LAYOUT) flow/extract.tcl > $(2)_extract.log 2>&1 \
	|| { tail -20 $(2)_extract.log; exit 1; }

# Reports of the sessions: report prefix
hold_trim_reports = $(foreach scene,$(HOLD_TRIM_SCENES) all,$(1)_$(scene).tsv)

.PHONY: hold-trim hold-trim-fault

hold-trim: $(RESULTS_DIR)/hold_trim.odb

# Time, trim, route, extract and check
# Round 1 is the trimmed database; each later round puts back the removals behind the
# endpoints that the check before it found short. The check's exit code 3 asks for such
# a round, which the last allowed round does not offer.
$(RESULTS_DIR)/hold_trim.odb: $(call stamp,$(RESULTS_DIR)/eco.odb flow/hold_trim.tcl flow/extract.tcl flow/via_resistance.tcl \
		scripts/hold_trim_check.py $(SDC_FILE) $(SHIFT_SDC_FILE)) $(STAMPS)/hold_trim.settings
	@started=$$(date +%s); \
	rm -rf $(HOLD_TRIM)_*; \
	echo "hold-trim: extracting and timing $(RESULTS_DIR)/eco.odb"; \
	$(call hold_trim_extract,$(RESULTS_DIR)/eco.odb,$(HOLD_TRIM)_0); \
	$(call hold_trim_time,$(RESULTS_DIR)/eco.odb,$(HOLD_TRIM)_0,$(HOLD_TRIM)_before,,); \
	echo "hold-trim: trying the removals and routing them"; \
	$(call hold_trim_step,trim,$(RESULTS_DIR)/eco.odb,$(HOLD_TRIM)_0,$(HOLD_TRIM)_1.log, \
		HOLD_TRIM_BEFORE="$(foreach scene,$(HOLD_TRIM_SCENES),$(HOLD_TRIM)_before_$(scene).tsv)" \
		HOLD_TRIM_ESTIMATE=$(HOLD_TRIM)_estimate.tsv HOLD_TRIM_REMOVED=$(HOLD_TRIM)_removed.tsv \
		HOLD_TRIM_PUT_BACK=$(HOLD_TRIM)_put_back_1.txt HOLD_TRIM_OUTPUT=$(HOLD_TRIM)_1.odb \
		HOLD_TRIM_DRC=$(HOLD_TRIM)_1_drc.rpt HOLD_TRIM_ANTENNA=$(HOLD_TRIM)_1_antenna.rpt); \
	grep -E "^hold-trim: [0-9]+ (of|hold)" $(HOLD_TRIM)_1.log; \
	round=1; \
	while :; do \
		echo "hold-trim: round $$round, extracting and timing $(HOLD_TRIM)_$$round.odb"; \
		$(call hold_trim_extract,$(HOLD_TRIM)_$$round.odb,$(HOLD_TRIM)_$${round}); \
		$(call hold_trim_time,$(HOLD_TRIM)_$$round.odb,$(HOLD_TRIM)_$${round},$(HOLD_TRIM)_after_$${round}, \
			$(HOLD_TRIM)_removed.tsv,$(HOLD_TRIM)_put_back_$$round.txt); \
		failed=; \
		[ $$round -le $(HOLD_TRIM_PUT_BACK_ROUNDS) ] && failed="--failed $(HOLD_TRIM)_failed_$$round.txt"; \
		status=0; \
		$(HOLD_TRIM_CHECK) --hold-margin $(HOLD_MARGIN) --sram-hold-margin $(SRAM_HOLD_MARGIN) \
			--removed $(HOLD_TRIM)_removed.tsv --put-back $(HOLD_TRIM)_put_back_$$round.txt \
			--before $(call hold_trim_reports,$(HOLD_TRIM)_before) \
			--after $(call hold_trim_reports,$(HOLD_TRIM)_after_$${round}) \
			--estimate $(HOLD_TRIM)_estimate.tsv $$failed > $(HOLD_TRIM)_check_$$round.log 2>&1 || status=$$?; \
		cat $(HOLD_TRIM)_check_$$round.log; \
		[ $$status = 0 ] && break; \
		[ $$status = 3 ] || exit 1; \
		next=$$((round + 1)); \
		echo "hold-trim: round $$next, putting back the removals behind the short endpoints"; \
		$(call hold_trim_step,restore,$(HOLD_TRIM)_$$round.odb,$(HOLD_TRIM)_$${round},$(HOLD_TRIM)_$$next.log, \
			HOLD_TRIM_REMOVED=$(HOLD_TRIM)_removed.tsv HOLD_TRIM_FAILED=$(HOLD_TRIM)_failed_$$round.txt \
			HOLD_TRIM_PUT_BACK=$(HOLD_TRIM)_put_back_$$round.txt HOLD_TRIM_PUT_BACK_NEXT=$(HOLD_TRIM)_put_back_$$next.txt \
			HOLD_TRIM_OUTPUT=$(HOLD_TRIM)_$$next.odb HOLD_TRIM_DRC=$(HOLD_TRIM)_$${next}_drc.rpt \
			HOLD_TRIM_ANTENNA=$(HOLD_TRIM)_$${next}_antenna.rpt); \
		grep -E "^hold-trim: [0-9]+ (failing|hold)" $(HOLD_TRIM)_$$next.log; \
		round=$$next; \
	done; \
	for scene in $(HOLD_TRIM_SCENES) all; do cp $(HOLD_TRIM)_after_$${round}_$$scene.tsv $(HOLD_TRIM)_after_$$scene.tsv; done; \
	for suffix in slow.spef fast.spef; do cp $(HOLD_TRIM)_$${round}_$$suffix $(HOLD_TRIM)_$$suffix; done; \
	cp $(HOLD_TRIM)_put_back_$$round.txt $(HOLD_TRIM)_put_back.txt; \
	cp $(HOLD_TRIM)_check_$$round.log $(HOLD_TRIM)_check.log; \
	cp $(HOLD_TRIM)_$$round.odb $@; \
	echo "hold-trim: stage took $$(( $$(date +%s) - started )) s"

# The finish stage reads the database that FINISH_FROM names
$(RESULTS_DIR)/final.odb: $(call stamp,$(RESULTS_DIR)/$(FINISH_FROM).odb)

# Show that the check fails on a bad input
# The trimmed database is timed again, and its reports must pass the check at the flow's
# margins and fail it at a hold margin of 1.0 ns, with a line that does not parse and
# with the report of one scene missing.
HOLD_TRIM_FAULT := $(RESULTS_DIR)/hold_trim_fault/after

hold-trim-fault: $(RESULTS_DIR)/hold_trim.odb
	@rm -rf $(dir $(HOLD_TRIM_FAULT)); mkdir -p $(dir $(HOLD_TRIM_FAULT))
	@echo "hold-trim-fault: timing $(RESULTS_DIR)/hold_trim.odb again"
	@$(call hold_trim_time,$(RESULTS_DIR)/hold_trim.odb,$(HOLD_TRIM),$(HOLD_TRIM_FAULT), \
		$(HOLD_TRIM)_removed.tsv,$(HOLD_TRIM)_put_back.txt)
	@{ cat $(HOLD_TRIM_FAULT)_fast.tsv; printf 'end\tu_fault/D\tfast\tnot a number\t1.0\t0\n'; } \
		> $(HOLD_TRIM_FAULT)_unparsed.tsv
	@status=0; \
	for fault in control margin unparsed missing; do \
		margins="$(HOLD_MARGIN) $(SRAM_HOLD_MARGIN)"; fast=fast; \
		case $$fault in \
			margin) margins="1.0 1.0"; expected="endpoints short";; \
			unparsed) fast=unparsed; expected="cannot parse";; \
			missing) fast=missing; expected="cannot read";; \
		esac; \
		reports=; \
		for scene in $(HOLD_TRIM_SCENES) all; do \
			reports="$$reports $(HOLD_TRIM_FAULT)_$$([ $$scene = fast ] && echo $$fast || echo $$scene).tsv"; \
		done; \
		set -- $$margins; \
		if $(HOLD_TRIM_CHECK) --hold-margin $$1 --sram-hold-margin $$2 --removed $(HOLD_TRIM)_removed.tsv \
				--put-back $(HOLD_TRIM)_put_back.txt --before $(call hold_trim_reports,$(HOLD_TRIM)_before) \
				--after $$reports > $(HOLD_TRIM_FAULT)_$$fault.log 2>&1; then \
			if [ $$fault = control ]; then \
				echo "hold-trim-fault: the reports pass the check at the flow's margins"; \
			else \
				echo "hold-trim-fault: FAIL, the $$fault fault passed the check"; status=1; \
			fi; \
		elif [ $$fault = control ]; then \
			echo "hold-trim-fault: FAIL, the reports fail the check at the flow's margins"; \
			tail -3 $(HOLD_TRIM_FAULT)_$$fault.log; status=1; \
		elif grep -q "FAIL.*$$expected" $(HOLD_TRIM_FAULT)_$$fault.log; then \
			echo "hold-trim-fault: the $$fault fault was caught: $$(grep -m 1 "FAIL" $(HOLD_TRIM_FAULT)_$$fault.log)"; \
		else \
			echo "hold-trim-fault: FAIL, the $$fault fault stopped the check for another reason"; \
			tail -3 $(HOLD_TRIM_FAULT)_$$fault.log; status=1; \
		fi; \
	done; \
	exit $$status
