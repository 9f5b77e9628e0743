# ============================================================================
# trf_b1.mk                revision B1 synthesis, metal ECO and checks
# ============================================================================

TRF_B1_B0      ?= build/trf_b0
TRF_B1_BUILD   ?= build/trf_b1
TRF_B1_THREADS ?= 2

TRF_B1_RESULTS := $(TRF_B1_BUILD)/results
TRF_B1_SYNTH   := $(TRF_B1_BUILD)/synth
TRF_B1_START   := $(TRF_B1_B0)/results/6_final.odb
TRF_B1_SCRIPTS := flow/trf_b1/eco.tcl flow/trf_b0/cones.tcl flow/trf_b0/edit.tcl

# The top's flow settings, with B1's folders
TRF_B1_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(CURDIR)/flow/trf/config.mk \
    FLOW_HOME=$(FLOW_HOME) \
    OPENROAD_EXE=$(LAYPNR) \
    NUM_CORES=$(TRF_B1_THREADS) \
    SYNTH_NETLIST_FILES=$(CURDIR)/$(TRF_B1_SYNTH)/trf.v \
    DONT_USE_CELLS="$(TRF_DONT_USE)" \
    TRF_BANK_LEF=$(abspath $(TRF_BANK_LEF)) \
    TRF_BANK_SLOW="$(abspath $(TRF_BANK_LIB))" \
    TRF_BANK_FAST="$(abspath $(TRF_BANK_FAST_LIB))" \
    WORK_HOME=$(CURDIR)/$(TRF_B1_BUILD) \
    RESULTS_DIR=$(CURDIR)/$(TRF_B1_RESULTS) \
    LOG_DIR=$(CURDIR)/$(TRF_B1_BUILD)/logs \
    REPORTS_DIR=$(CURDIR)/$(TRF_B1_BUILD)/reports \
    OBJECTS_DIR=$(CURDIR)/$(TRF_B1_BUILD)/objects \
    SKIP_REPORT_METRICS=1

.PHONY: b1-function trf-b1-synth trf-b1-eco trf-b1-final trf-b1-scan trf-b1-b0

# ----------------------------------------------------------------------------
# Function checks of B1
# ----------------------------------------------------------------------------
b1-function: b1-sources
	signoff run signoff/trf_b1.toml --only lock,design,bench,coverage,mutants --out build/ci/trf_b1_function

# ----------------------------------------------------------------------------
# Synthesis of the B1 sources
# ----------------------------------------------------------------------------
# A0's script and settings, with the patched RTL. The netlist is the
# equivalence reference of the metal ECO, not a layout source.
$(TRF_B1_SYNTH)/trf.v: $(wildcard eco/b0/*.patch eco/b1/*.patch) tools/trf_synth.tcl $(TRF_SDC) $(TRF_BANK_LEF) $(TRF_BANK_LIB) | trf-bank-views
	$(MAKE) --no-print-directory b1-sources
	@mkdir -p $(TRF_B1_SYNTH)
	TRF_RTL_DIR=$(B1_SOURCES)/rtl TRF_RTL="$$(ls $(B1_SOURCES)/rtl/*.v | sort)" SYNTH_THREADS=$(TRF_B1_THREADS) \
	    $(GATESYN) tools/trf_synth.tcl $(TRF_B1_SYNTH) > $(TRF_B1_SYNTH)/synth.log 2>&1 \
	    || { tail -20 $(TRF_B1_SYNTH)/synth.log; exit 1; }
	@grep -E "FLOW-04[0-6]" $(TRF_B1_SYNTH)/synth.log

trf-b1-synth: $(TRF_B1_SYNTH)/trf.v

# ----------------------------------------------------------------------------
# Metal ECO on B0's routed top
# ----------------------------------------------------------------------------
trf-b1-b0:
	@for file in $(TRF_B1_START) $(TRF_B1_B0)/results/6_final.sdc $(TRF_B1_B0)/results/1_synth.v; do \
	    test -s $$file || { echo "trf-b1: no B0 result $$file"; exit 1; }; \
	done

TRF_B1_INPUTS = $(TRF_B1_START) $(TRF_B1_B0)/results/6_final.sdc $(TRF_B1_B0)/results/1_synth.v \
    $(TRF_B1_SYNTH)/trf.v $(TRF_B1_SCRIPTS)

$(TRF_B1_BUILD)/sums/eco.sum: FORCE $(TRF_B1_SYNTH)/trf.v | trf-b1-b0
	@mkdir -p $(dir $@)
	@sha256sum $(TRF_B1_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "trf-b1: inputs of the ECO changed"; fi

# The ECO writes its SDC with the budget reference picked on its own
# extraction.
$(TRF_B1_RESULTS)/5_route.odb: $(TRF_B1_BUILD)/sums/eco.sum
	@mkdir -p $(TRF_B1_RESULTS) $(TRF_B1_BUILD)/logs $(TRF_B1_BUILD)/reports $(TRF_B1_BUILD)/objects
	rm -f $@ $(TRF_B1_RESULTS)/5_route.sdc
	cp $(TRF_B1_SYNTH)/trf.v $(TRF_B1_RESULTS)/1_synth.v
	TRF_B1_START=$(abspath $(TRF_B1_START)) TRF_B1_START_SDC=$(abspath $(TRF_B1_B0)/results/6_final.sdc) \
	TRF_B1_B0_SYNTH=$(abspath $(TRF_B1_B0)/results/1_synth.v) TRF_B1_SYNTH=$(abspath $(TRF_B1_SYNTH)/trf.v) \
	TRF_B0_SAT="$(EQCHECK) sat" \
	    $(TRF_B1_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/trf_b1/eco.tcl RUN_LOG_NAME_STEM=5_b1_eco
	@for file in $@ $(TRF_B1_RESULTS)/5_route.sdc; do \
	    test -s $$file || { echo "trf-b1: the ECO wrote no $$file, see $(TRF_B1_BUILD)/logs/5_b1_eco.log"; exit 1; }; \
	done
	@grep "^eco: " $(TRF_B1_BUILD)/logs/5_b1_eco.log

trf-b1-eco: $(TRF_B1_RESULTS)/5_route.odb

# Final report, netlist and the GDS merged with the partition's, as B0's
$(TRF_B1_RESULTS)/6_final.def $(TRF_B1_RESULTS)/6_final.odb $(TRF_B1_RESULTS)/6_final.gds &: $(TRF_B1_RESULTS)/5_route.odb $(TRF_BANK_GDS)
	$(TRF_B1_ORFS) do-finish POST_FINAL_REPORT_TCL=$(CURDIR)/flow/trf/final_constraints.tcl
	$(TRF_B1_ORFS) do-gds ADDITIONAL_GDS=$(abspath $(TRF_BANK_GDS)) GDS_ALLOW_EMPTY='fakeram.*'
	@test -s $(TRF_B1_RESULTS)/6_final.gds

trf-b1-final: $(TRF_B1_RESULTS)/6_final.def

# ----------------------------------------------------------------------------
# Scan shift check of the B1 top
# ----------------------------------------------------------------------------
trf-b1-scan:
	$(MAKE) --no-print-directory scan-check-trf CHECK_RUN=trf_b1 \
	    SCAN_TRF_LAYOUT=$(TRF_B1_RESULTS)/6_final.odb SCAN_BANK_LAYOUT=build/trf_bank/results/6_final.odb

# ----------------------------------------------------------------------------
# Sign-off and the project's own checks of B1
# ----------------------------------------------------------------------------
TRF_B1_SIGNOFF_RUN ?= build/signoff/trf_b1
TRF_B1_FLAT_OUT    ?= build/flat_b1
B1_RESET_RTL        = $(filter-out $(B1_SOURCES)/rtl/trf.v,$(wildcard $(B1_SOURCES)/rtl/*.v))

.PHONY: signoff-b1 b1-reset-rtl b1-reset-synth b1-flat-timing b1-clock-slew b1-slvt-share \
        b1-floorplan b1-pin-order b1-checks

signoff-b1:
	signoff run signoff/trf_b1.toml $(SIGNOFF_ARGS)

b1-reset-rtl: RESET_RTL_DIR = $(B1_SOURCES)/rtl
b1-reset-rtl: $(CHECK_CELLS) b1-sources
	$(call reset-check,trf_b1_rtl,trf,$(CHECKS_BUILD)/trf_b1/reset_trf_rtl,$(B1_SOURCES)/rtl/trf.v,$(B1_RESET_RTL))

b1-reset-synth: $(CHECK_CELLS)
	$(call reset-check,trf_b1_synth,trf,$(CHECKS_BUILD)/trf_b1/reset_trf_synth,$(TRF_B1_SYNTH)/trf.v,$(RESET_BANK_SYNTH))

b1-flat-timing:
	$(MAKE) --no-print-directory flat-timing FLAT_TOP_RUN=$(TRF_B1_SIGNOFF_RUN) FLAT_OUT=$(TRF_B1_FLAT_OUT)

b1-clock-slew:
	$(MAKE) --no-print-directory trf-clock-slew TRF_BUILD=$(TRF_B1_BUILD) TRF_SIGNOFF_RUN=$(TRF_B1_SIGNOFF_RUN)

b1-slvt-share:
	python3 scripts/slvt_share.py $(TRF_B1_RESULTS)/6_final.def
	python3 scripts/slvt_share.py $(TRF_B1_RESULTS)/6_final.def $(foreach bank,0 1 2 3 4 5 6 7,build/trf_bank/results/6_final.def)

b1-floorplan:
	python3 scripts/check_top_floorplan.py --config flow/trf/config.mk --bank-lef $(TRF_BANK_LEF) \
	    --def $(TRF_B1_RESULTS)/6_final.def --routed

b1-pin-order:
	$(MAKE) --no-print-directory pin-order-check LAYOUT=$(TRF_B1_RESULTS)/6_final.def

# Every own check of B1, each run to its verdict
B1_CHECK_TARGETS = trf-b1-scan b1-reset-rtl b1-reset-synth b1-flat-timing b1-clock-slew \
                   b1-slvt-share b1-floorplan b1-pin-order

b1-checks:
	@passed=0; failed=0; missed=""; \
	for target in $(B1_CHECK_TARGETS); do \
	    if $(MAKE) --no-print-directory $$target; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); missed="$$missed $$target"; fi; \
	done; \
	echo "b1-checks: $$passed passed, $$failed failed$${missed:+ (}$${missed# }$${missed:+)}"; \
	test $$failed -eq 0

# ----------------------------------------------------------------------------
# Picture of the changed area
# ----------------------------------------------------------------------------
# Cells grey, spares orange, B0's wiring of the changed nets blue and B1's
# green, in a 24 um square around the first spare that the ECO log names
PYTHON_EXE ?= python3

.PHONY: b1-picture
b1-picture:
	@centre=$$(sed -n 's/^eco: spares in use: \([^ ,]*\).*/\1/p' $(TRF_B1_BUILD)/logs/5_b1_eco.log | tail -1); \
	test -n "$$centre" || { echo "b1-picture: the ECO log names no spare in use"; exit 1; }; \
	$(PYTHON_EXE) scripts/b1_patch_picture.py --before $(TRF_B1_B0)/results/6_final.def \
	    --after $(TRF_B1_RESULTS)/6_final.def \
	    --lef "$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef" \
	    --centre $$centre --span 24 --out doc/images/trf_b1_patch.png
