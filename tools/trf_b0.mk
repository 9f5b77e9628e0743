# ============================================================================
# trf_b0.mk                revision B0 synthesis, ECO and checks
# ============================================================================

TRF_B0_A0      ?= build/trf
TRF_B0_BUILD   ?= build/trf_b0
TRF_B0_THREADS ?= 2
EQCHECK        ?= eqcheck

TRF_B0_RESULTS := $(TRF_B0_BUILD)/results
TRF_B0_SYNTH   := $(TRF_B0_BUILD)/synth
TRF_B0_START   := $(TRF_B0_A0)/results/6_final.odb
TRF_B0_SCRIPTS := flow/trf_b0/eco.tcl flow/trf_b0/cones.tcl flow/trf_b0/edit.tcl

# The top's flow settings, with B0's folders
TRF_B0_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(CURDIR)/flow/trf/config.mk \
    FLOW_HOME=$(FLOW_HOME) \
    OPENROAD_EXE=$(LAYPNR) \
    NUM_CORES=$(TRF_B0_THREADS) \
    SYNTH_NETLIST_FILES=$(CURDIR)/$(TRF_B0_SYNTH)/trf.v \
    DONT_USE_CELLS="$(TRF_DONT_USE)" \
    TRF_BANK_LEF=$(abspath $(TRF_BANK_LEF)) \
    TRF_BANK_SLOW="$(abspath $(TRF_BANK_LIB))" \
    TRF_BANK_FAST="$(abspath $(TRF_BANK_FAST_LIB))" \
    WORK_HOME=$(CURDIR)/$(TRF_B0_BUILD) \
    RESULTS_DIR=$(CURDIR)/$(TRF_B0_RESULTS) \
    LOG_DIR=$(CURDIR)/$(TRF_B0_BUILD)/logs \
    REPORTS_DIR=$(CURDIR)/$(TRF_B0_BUILD)/reports \
    OBJECTS_DIR=$(CURDIR)/$(TRF_B0_BUILD)/objects \
    SKIP_REPORT_METRICS=1

.PHONY: b0-function trf-b0-synth trf-b0-eco trf-b0-final trf-b0-scan trf-b0-a0 trf-b0-eco-case

# ----------------------------------------------------------------------------
# Function checks of B0, as in CI
# ----------------------------------------------------------------------------
b0-function: b0-sources
	signoff run signoff/trf_b0.toml --only lock,design,bench,coverage,mutants --out build/ci/trf_b0_function

# ----------------------------------------------------------------------------
# Synthesis of the B0 sources
# ----------------------------------------------------------------------------
# The same script and settings as A0's, with the patched RTL
$(TRF_B0_SYNTH)/trf.v: $(wildcard eco/b0/*.patch) tools/trf_synth.tcl $(TRF_SDC) $(TRF_BANK_LEF) $(TRF_BANK_LIB) | trf-bank-views
	$(MAKE) --no-print-directory b0-sources
	@mkdir -p $(TRF_B0_SYNTH)
	TRF_RTL_DIR=$(B0_SOURCES)/rtl TRF_RTL="$$(ls $(B0_SOURCES)/rtl/*.v | sort)" SYNTH_THREADS=$(TRF_B0_THREADS) \
	    $(GATESYN) tools/trf_synth.tcl $(TRF_B0_SYNTH) > $(TRF_B0_SYNTH)/synth.log 2>&1 \
	    || { tail -20 $(TRF_B0_SYNTH)/synth.log; exit 1; }
	@grep -E "FLOW-04[0-6]" $(TRF_B0_SYNTH)/synth.log

trf-b0-synth: $(TRF_B0_SYNTH)/trf.v

# ----------------------------------------------------------------------------
# ECO on A0's routed top
# ----------------------------------------------------------------------------
trf-b0-a0:
	@for file in $(TRF_B0_START) $(TRF_B0_A0)/results/6_final.sdc $(TRF_B0_A0)/results/1_synth.v \
	        $(TRF_B0_A0)/reports/scan_chains.txt; do \
	    test -s $$file || { echo "trf-b0: no A0 result $$file"; exit 1; }; \
	done

# The ECO runs again when A0's results, B0's netlist or the scripts change.
TRF_B0_INPUTS = $(TRF_B0_START) $(TRF_B0_A0)/results/6_final.sdc $(TRF_B0_A0)/results/1_synth.v \
    $(TRF_B0_A0)/reports/scan_chains.txt $(TRF_B0_SYNTH)/trf.v $(TRF_B0_SCRIPTS)

$(TRF_B0_BUILD)/sums/eco.sum: FORCE $(TRF_B0_SYNTH)/trf.v | trf-b0-a0
	@mkdir -p $(dir $@)
	@sha256sum $(TRF_B0_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "trf-b0: inputs of the ECO changed"; fi

$(TRF_B0_RESULTS)/5_route.odb: $(TRF_B0_BUILD)/sums/eco.sum
	@mkdir -p $(TRF_B0_RESULTS) $(TRF_B0_BUILD)/logs $(TRF_B0_BUILD)/reports
	rm -f $@ $(TRF_B0_RESULTS)/5_route.sdc
	cp $(TRF_B0_SYNTH)/trf.v $(TRF_B0_RESULTS)/1_synth.v
	TRF_B0_START=$(abspath $(TRF_B0_START)) TRF_B0_START_SDC=$(abspath $(TRF_B0_A0)/results/6_final.sdc) \
	TRF_B0_A0_SYNTH=$(abspath $(TRF_B0_A0)/results/1_synth.v) TRF_B0_SYNTH=$(abspath $(TRF_B0_SYNTH)/trf.v) \
	TRF_B0_A0_CHAINS=$(abspath $(TRF_B0_A0)/reports/scan_chains.txt) TRF_B0_SAT="$(EQCHECK) sat" \
	    $(TRF_B0_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/trf_b0/eco.tcl RUN_LOG_NAME_STEM=5_b0_eco
	@for file in $@ $(TRF_B0_RESULTS)/5_route.sdc; do \
	    test -s $$file || { echo "trf-b0: the ECO wrote no $$file, see $(TRF_B0_BUILD)/logs/5_b0_eco.log"; exit 1; }; \
	done
	@grep "^eco: " $(TRF_B0_BUILD)/logs/5_b0_eco.log

trf-b0-eco: $(TRF_B0_RESULTS)/5_route.odb

# Final report, netlist and the GDS merged with the partition's, as A0's
$(TRF_B0_RESULTS)/6_final.def $(TRF_B0_RESULTS)/6_final.odb $(TRF_B0_RESULTS)/6_final.gds &: $(TRF_B0_RESULTS)/5_route.odb $(TRF_BANK_GDS)
	$(TRF_B0_ORFS) do-finish POST_FINAL_REPORT_TCL=$(CURDIR)/flow/trf/final_constraints.tcl
	$(TRF_B0_ORFS) do-gds ADDITIONAL_GDS=$(abspath $(TRF_BANK_GDS)) GDS_ALLOW_EMPTY='fakeram.*'
	@test -s $(TRF_B0_RESULTS)/6_final.gds

trf-b0-final: $(TRF_B0_RESULTS)/6_final.def

# ----------------------------------------------------------------------------
# Scan shift check of the B0 top
# ----------------------------------------------------------------------------
trf-b0-scan:
	$(MAKE) --no-print-directory scan-check-trf CHECK_RUN=trf_b0 \
	    SCAN_TRF_LAYOUT=$(TRF_B0_RESULTS)/6_final.odb SCAN_BANK_LAYOUT=build/trf_bank/results/6_final.odb

# ----------------------------------------------------------------------------
# Bad case: A0's layout against B0's synthesis as its own
# ----------------------------------------------------------------------------
# The ECO must stop before any edit, since A0's layout does not match the
# netlist given as A0's.
TRF_B0_CASE := $(TRF_B0_BUILD)/case

trf-b0-eco-case: $(TRF_B0_SYNTH)/trf.v | trf-b0-a0
	rm -rf $(TRF_B0_CASE) && mkdir -p $(TRF_B0_CASE)/results
	TRF_B0_START=$(abspath $(TRF_B0_START)) TRF_B0_START_SDC=$(abspath $(TRF_B0_A0)/results/6_final.sdc) \
	TRF_B0_A0_SYNTH=$(abspath $(TRF_B0_SYNTH)/trf.v) TRF_B0_SYNTH=$(abspath $(TRF_B0_SYNTH)/trf.v) \
	TRF_B0_A0_CHAINS=$(abspath $(TRF_B0_A0)/reports/scan_chains.txt) TRF_B0_SAT="$(EQCHECK) sat" \
	    $(TRF_B0_ORFS) RESULTS_DIR=$(CURDIR)/$(TRF_B0_CASE)/results LOG_DIR=$(CURDIR)/$(TRF_B0_CASE) \
	    REPORTS_DIR=$(CURDIR)/$(TRF_B0_CASE) OBJECTS_DIR=$(CURDIR)/$(TRF_B0_CASE) \
	    run RUN_SCRIPT=$(CURDIR)/flow/trf_b0/eco.tcl RUN_LOG_NAME_STEM=eco > /dev/null 2>&1 || true
	@if test -e $(TRF_B0_CASE)/results/5_route.odb \
	        || ! grep -q "registers of the A0 layout differ from its synthesis" $(TRF_B0_CASE)/eco.log; then \
	    echo "trf-b0-eco-case: FAIL, the ECO ran on a layout that does not match its netlist"; exit 1; \
	fi
	@echo "trf-b0-eco-case: PASS, $$(grep -o '[0-9]* registers of the A0 layout differ[^,]*' $(TRF_B0_CASE)/eco.log)"

# ----------------------------------------------------------------------------
# Sign-off and the project's own checks of B0
# ----------------------------------------------------------------------------
# The same checks as A0's, on B0's final layout and its sign-off run. The
# partition is A0's, so its checks are not repeated.
TRF_B0_SIGNOFF_RUN ?= build/signoff/trf_b0
TRF_B0_FLAT_OUT    ?= build/flat_b0
B0_RESET_RTL        = $(filter-out $(B0_SOURCES)/rtl/trf.v,$(wildcard $(B0_SOURCES)/rtl/*.v))

.PHONY: signoff-b0 b0-reset-rtl b0-reset-synth b0-flat-timing b0-clock-slew b0-slvt-share \
        b0-floorplan b0-pin-order b0-checks

signoff-b0:
	signoff run signoff/trf_b0.toml $(SIGNOFF_ARGS)

# The RTL check reads the patched sources, so they are made first.
b0-reset-rtl: RESET_RTL_DIR = $(B0_SOURCES)/rtl
b0-reset-rtl: $(CHECK_CELLS) b0-sources
	$(call reset-check,trf_b0_rtl,trf,$(CHECKS_BUILD)/trf_b0/reset_trf_rtl,$(B0_SOURCES)/rtl/trf.v,$(B0_RESET_RTL))

b0-reset-synth: $(CHECK_CELLS)
	$(call reset-check,trf_b0_synth,trf,$(CHECKS_BUILD)/trf_b0/reset_trf_synth,$(TRF_B0_SYNTH)/trf.v,$(RESET_BANK_SYNTH))

b0-flat-timing:
	$(MAKE) --no-print-directory flat-timing FLAT_TOP_RUN=$(TRF_B0_SIGNOFF_RUN) FLAT_OUT=$(TRF_B0_FLAT_OUT)

b0-clock-slew:
	$(MAKE) --no-print-directory trf-clock-slew TRF_BUILD=$(TRF_B0_BUILD) TRF_SIGNOFF_RUN=$(TRF_B0_SIGNOFF_RUN)

b0-slvt-share:
	python3 scripts/slvt_share.py $(TRF_B0_RESULTS)/6_final.def
	python3 scripts/slvt_share.py $(TRF_B0_RESULTS)/6_final.def $(foreach bank,0 1 2 3 4 5 6 7,build/trf_bank/results/6_final.def)

b0-floorplan:
	python3 scripts/check_top_floorplan.py --config flow/trf/config.mk --bank-lef $(TRF_BANK_LEF) \
	    --def $(TRF_B0_RESULTS)/6_final.def --routed

b0-pin-order:
	$(MAKE) --no-print-directory pin-order-check LAYOUT=$(TRF_B0_RESULTS)/6_final.def

# Every own check of B0, each run to its verdict
B0_CHECK_TARGETS = trf-b0-scan b0-reset-rtl b0-reset-synth b0-flat-timing b0-clock-slew \
                   b0-slvt-share b0-floorplan b0-pin-order

b0-checks:
	@passed=0; failed=0; missed=""; \
	for target in $(B0_CHECK_TARGETS); do \
	    if $(MAKE) --no-print-directory $$target; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); missed="$$missed $$target"; fi; \
	done; \
	echo "b0-checks: $$passed passed, $$failed failed$${missed:+ (}$${missed# }$${missed:+)}"; \
	test $$failed -eq 0
