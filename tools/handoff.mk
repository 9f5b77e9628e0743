# ============================================================================
# handoff.mk               hand-off views of the top by laypnr
# ============================================================================
# A revision's views are built from its routed top in HANDOFF_LAYOUT. The
# sessions run in the top's flow settings, and their logs go to the views'
# own folder, so nothing is written to the layout's build.

HANDOFF_REVISION   ?= A0
HANDOFF_LAYOUT     ?= build/trf
HANDOFF_OUT        ?= build/handoff/$(HANDOFF_REVISION)
HANDOFF_BANK       ?= $(BANK_BUILD)
HANDOFF_PINS       ?= constraints/trf_pins.csv
HANDOFF_THREADS    ?= 2

HANDOFF_CORNERS    := SS TT FF
HANDOFF_MODES      := func shift
HANDOFF_ODB        := $(HANDOFF_LAYOUT)/results/6_final.odb
HANDOFF_DEF        := $(HANDOFF_LAYOUT)/results/6_final.def
HANDOFF_LOGS       := $(HANDOFF_OUT)/logs
HANDOFF_BANK_VIEWS := $(HANDOFF_BANK)/views

HANDOFF_FILES := $(addprefix $(HANDOFF_OUT)/,trf.gds trf.lef trf.v trf_bank.v trf_pins.csv \
    $(foreach corner,$(HANDOFF_CORNERS),trf_$(corner).lib trf_$(corner).spef) \
    $(foreach mode,$(HANDOFF_MODES),trf_$(mode).sdc))

HANDOFF_ENV = HANDOFF_DIR=$(abspath $(HANDOFF_OUT)) HANDOFF_ODB=$(abspath $(HANDOFF_ODB)) \
    HANDOFF_BANK_VIEWS=$(abspath $(HANDOFF_BANK_VIEWS)) \
    HANDOFF_VIEWS_SDC=$(CURDIR)/flow/handoff/views.sdc HANDOFF_SDC=$(abspath $(TRF_SDC))

HANDOFF_RUN = $(TRF_ORFS) run NUM_CORES=$(HANDOFF_THREADS) \
    TRF_BANK_LEF=$(abspath $(HANDOFF_BANK_VIEWS)/trf_bank.lef) \
    WORK_HOME=$(abspath $(HANDOFF_OUT)) RESULTS_DIR=$(abspath $(HANDOFF_OUT)) \
    LOG_DIR=$(abspath $(HANDOFF_LOGS)) REPORTS_DIR=$(abspath $(HANDOFF_LOGS)) \
    OBJECTS_DIR=$(abspath $(HANDOFF_LOGS))

# ORFS pipes the session through tee, so a session passes only when its log
# ends with its done line. $(1) log stem, $(2) done line, $(3) its files,
# $(4) settings, $(5) script
handoff-session = mkdir -p $(HANDOFF_LOGS); rm -f $(3); \
    status=0; $(HANDOFF_ENV) $(4) $(HANDOFF_RUN) RUN_SCRIPT=$(CURDIR)/flow/handoff/$(5) \
        RUN_LOG_NAME_STEM=$(1) > /dev/null 2>&1 || status=$$?; \
    log=$(HANDOFF_LOGS)/$(1).log; \
    if test $$status -ne 0 || ! grep -q '^handoff: $(2)$$' $$log 2>/dev/null; then \
        tail -5 $$log 2>/dev/null; rm -f $(3); echo "handoff: $(1) failed, see $$log"; exit 1; \
    fi; \
    grep '^handoff: ' $$log

.PHONY: handoff
handoff: $(HANDOFF_FILES)
	python3 scripts/handoff_summary.py --dir $(HANDOFF_OUT) --revision $(HANDOFF_REVISION) \
	    --layout $(HANDOFF_LAYOUT) | tee $(HANDOFF_OUT)/summary.txt

# ----------------------------------------------------------------------------
# Copies
# ----------------------------------------------------------------------------
$(HANDOFF_OUT)/trf.gds: $(HANDOFF_LAYOUT)/results/6_final.gds
	@mkdir -p $(HANDOFF_OUT)
	cp $< $@

$(HANDOFF_OUT)/trf_bank.v: $(HANDOFF_BANK)/results/6_final.v
	@mkdir -p $(HANDOFF_OUT)
	cp $< $@

# The pin order given to the core, once the layout is seen to follow it
$(HANDOFF_OUT)/trf_pins.csv: $(HANDOFF_PINS) $(HANDOFF_DEF) scripts/pin_order.py
	@mkdir -p $(HANDOFF_OUT)
	python3 scripts/pin_order.py check --def $(HANDOFF_DEF) --pins $(HANDOFF_PINS)
	cp $(HANDOFF_PINS) $@

# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------
$(HANDOFF_OUT)/trf.lef $(HANDOFF_OUT)/trf.v &: $(HANDOFF_ODB) flow/handoff/write_abstract.tcl
	@$(call handoff-session,abstract,abstract done,$(HANDOFF_OUT)/trf.lef $(HANDOFF_OUT)/trf.v,,write_abstract.tcl)

$(HANDOFF_OUT)/trf_%.lib $(HANDOFF_OUT)/trf_%.spef: $(HANDOFF_ODB) $(HANDOFF_BANK_VIEWS)/trf_bank_%.lib \
        flow/handoff/write_corner.tcl flow/handoff/views.sdc $(TRF_SDC)
	@$(call handoff-session,corner_$*,$* done,$(HANDOFF_OUT)/trf_$*.lib $(HANDOFF_OUT)/trf_$*.spef,HANDOFF_CORNER=$*,write_corner.tcl)

$(HANDOFF_OUT)/trf_%.sdc: $(HANDOFF_OUT)/trf_SS.spef flow/handoff/write_sdc.tcl $(TRF_SDC)
	@$(call handoff-session,mode_$*,$* done,$@,SIGNOFF_MODE=$*,write_sdc.tcl)

# ----------------------------------------------------------------------------
# Pin order
# ----------------------------------------------------------------------------
# make pin-order writes the file from LAYOUT, and make pin-order-check holds
# LAYOUT to it.
LAYOUT           ?= $(HANDOFF_DEF)
PIN_ORDER_SOURCE ?= $(LAYOUT)

.PHONY: pin-order pin-order-check pin-order-case
pin-order:
	python3 scripts/pin_order.py write --def $(LAYOUT) --pins $(HANDOFF_PINS) --source "$(PIN_ORDER_SOURCE)"

pin-order-check:
	python3 scripts/pin_order.py check --def $(LAYOUT) --pins $(HANDOFF_PINS)

# The layout must pass first, so that the swap alone is refused.
PIN_ORDER_CASE_DIR ?= build/handoff/cases

pin-order-case:
	@mkdir -p $(PIN_ORDER_CASE_DIR)
	python3 scripts/pin_order.py check --def $(LAYOUT) --pins $(HANDOFF_PINS)
	python3 tests/cases/trf_pins_swapped.py $(LAYOUT) $(PIN_ORDER_CASE_DIR)/trf_pins_swapped.def
	@status=0; python3 scripts/pin_order.py check --def $(PIN_ORDER_CASE_DIR)/trf_pins_swapped.def \
	    --pins $(HANDOFF_PINS) > $(PIN_ORDER_CASE_DIR)/trf_pins_swapped.log || status=$$?; \
	cat $(PIN_ORDER_CASE_DIR)/trf_pins_swapped.log; \
	if test $$status -ne 1 || ! grep -q '^pin_order:   ld_valid is at order' $(PIN_ORDER_CASE_DIR)/trf_pins_swapped.log; then \
	    echo "pin-order-case: trf_pins_swapped.py was not refused for its order"; exit 1; \
	fi; \
	echo "pin-order-case: trf_pins_swapped.py refused for its order, as it must"
