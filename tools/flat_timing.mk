# ============================================================================
# flat_timing.mk           flat timing of both levels by laypnr
# ============================================================================

FLOW_HOME       ?= /opt/orfs/flow
LAYPNR          ?= /usr/local/bin/laypnr

FLAT_TOP_RUN    ?= build/signoff/trf
FLAT_BANK_RUN   ?= build/signoff/trf_bank
FLAT_TOP        ?= trf
FLAT_PARTITION  ?= trf_bank
FLAT_SDC        ?= constraints/trf.sdc
FLAT_SDC_EXTRA  ?=
FLAT_EDIT       ?=
FLAT_OUT        ?= build/flat
FLAT_SESSIONS   ?= func/SS func/FF shift/SS shift/FF
FLAT_THREADS    ?= 4
FLAT_TIMEOUT    ?= 1800

# Limits in ps
FLAT_PORT_SKEW  ?= 50
FLAT_LEVEL      ?= 50

# Share of drivers with loads but no parasitics above which a file is
# taken as not read, and the run as not judged
FLAT_BARE_SHARE ?= 0.01

# ----------------------------------------------------------------------------
# Sessions and verdict
# ----------------------------------------------------------------------------
# The sessions run side by side, each with its own laypnr and threads.
.PHONY: flat-timing
flat-timing:
	@for session in $(FLAT_SESSIONS); do \
	    folder=$(FLAT_OUT)/$${session/\//_}; rm -rf $$folder; mkdir -p $$folder; \
	done
	@for session in $(FLAT_SESSIONS); do \
	    folder=$(FLAT_OUT)/$${session/\//_}; \
	    ( status=0; \
	      env SIGNOFF_MODE=$${session%/*} SIGNOFF_CORNER=$${session#*/} FLAT_SESSION=$$folder \
	          FLOW_HOME=$(FLOW_HOME) FLAT_TOP_RUN=$(FLAT_TOP_RUN) FLAT_BANK_RUN=$(FLAT_BANK_RUN) \
	          FLAT_TOP=$(FLAT_TOP) FLAT_PARTITION=$(FLAT_PARTITION) FLAT_SDC="$(FLAT_SDC)" \
	          FLAT_SDC_EXTRA="$(FLAT_SDC_EXTRA)" FLAT_EDIT="$(FLAT_EDIT)" \
	          timeout $(FLAT_TIMEOUT) $(LAYPNR) -no_init -no_splash -threads $(FLAT_THREADS) -exit \
	          scripts/flat_timing/flat_timing.tcl > $$folder/session.log 2>&1 || status=$$?; \
	      echo $$status > $$folder/status ) & \
	done; \
	wait
	@python3 scripts/flat_timing/flat_verdict.py --out $(FLAT_OUT) $(addprefix --session ,$(FLAT_SESSIONS)) \
	    --skew-limit $(FLAT_PORT_SKEW) --level-limit $(FLAT_LEVEL) --bare-share $(FLAT_BARE_SHARE) \
	    | tee $(FLAT_OUT)/verdict.txt

# ----------------------------------------------------------------------------
# Bad cases
# ----------------------------------------------------------------------------
# Each case is case:kind:word, with :MODE/CORNER after it where the case
# runs in another session than func/SS. An .sdc case is read after the
# constraints, a .tcl case is sourced before the parasitics are read. A case
# of kind problems must end in FAIL with the word among the problems, one
# of kind cannot in "FAIL, cannot run" for a reason that holds the word.
FLAT_CASES         = flat_clock_short:problems:setup \
                     flat_spef_left_out:cannot:parasitics \
                     flat_scan_en_held:cannot:scan_en:shift/SS
FLAT_CASE_SESSIONS ?= func/SS

.PHONY: flat-timing-case
flat-timing-case:
	@rm -rf $(FLAT_OUT)/cases && mkdir -p $(FLAT_OUT)/cases
	@for entry in $(FLAT_CASES); do \
	    case=$${entry%%:*}; rest=$${entry#*:}; kind=$${rest%%:*}; rest=$${rest#*:}; \
	    word=$${rest%%:*}; sessions="$(FLAT_CASE_SESSIONS)"; \
	    if test "$$word" != "$$rest"; then sessions=$${rest#*:}; fi; \
	    folder=$(FLAT_OUT)/cases/$$case; mkdir -p $$folder; \
	    if test -f tests/cases/$$case.sdc; then \
	        settings="FLAT_SDC_EXTRA=tests/cases/$$case.sdc"; \
	    elif test -f tests/cases/$$case.tcl; then \
	        settings="FLAT_EDIT=tests/cases/$$case.tcl"; \
	    else \
	        echo "flat-timing-case: $$case has no input"; exit 1; \
	    fi; \
	    if test $$kind = problems; then \
	        expected=': FAIL, [0-9]'; pattern="^  \[$$word\]"; \
	    else \
	        expected=': FAIL, cannot run: .*'$$word; pattern="$$expected"; \
	    fi; \
	    status=0; \
	    $(MAKE) --no-print-directory flat-timing FLAT_OUT=$$folder FLAT_SESSIONS="$$sessions" \
	        $$settings > $$folder/check.log 2>&1 || status=$$?; \
	    verdict=`grep -E '^flat_timing: (PASS|FAIL)' $$folder/check.log | tail -1`; \
	    if test $$status -eq 0 || ! echo "$$verdict" | grep -q "$$expected" \
	            || ! grep -q "$$pattern" $$folder/check.log; then \
	        cat $$folder/check.log; \
	        echo "flat-timing-case: $$case was not refused for $$word"; exit 1; \
	    fi; \
	    echo "flat-timing-case: $$case refused for $$word ($$verdict)"; \
	done
