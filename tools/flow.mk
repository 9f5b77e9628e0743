# ============================================================================
# flow.mk                  tool commands of the bank partition flow
# ============================================================================
# Every stage runs again only when the content of its inputs has changed:
# each keeps a sum of its inputs, which is rewritten only when it differs.

FLOW_HOME    ?= /opt/orfs/flow
BANK_THREADS ?= 8
BANK_BUILD   ?= build/trf_bank

GATESYN ?= gatesyn
LAYPNR  ?= /usr/local/bin/laypnr
EQCHECK ?= eqcheck

BANK_RTL_DIR ?= rtl
BANK_RTL     ?= rtl/trf_bank.v rtl/trf_bank_queue.v $(sort $(wildcard rtl/trf_bank_ecc_*.v)) \
                rtl/trf_sram_64x256.v rtl/trf_sram_64x21.v rtl/trf_clock_gate.v
BANK_SDC     ?= constraints/trf_bank.sdc
BANK_DEPTH   ?=

BANK_RESULTS := $(BANK_BUILD)/results
BANK_LOGS    := $(BANK_BUILD)/logs
BANK_REPORTS := $(BANK_BUILD)/reports
BANK_SUMS    := $(BANK_BUILD)/sums
BANK_SYNTH   := $(BANK_BUILD)/synth

# The platform sets DONT_USE_CELLS itself, so the list is given here.
# DFFHQx4 has no scan twin.
BANK_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

BANK_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
    FLOW_HOME=$(FLOW_HOME) \
    OPENROAD_EXE=$(LAYPNR) \
    NUM_CORES=$(BANK_THREADS) \
    SYNTH_NETLIST_FILES=$(CURDIR)/$(BANK_SYNTH)/trf_bank.v \
    DONT_USE_CELLS="$(BANK_DONT_USE)" \
    WORK_HOME=$(CURDIR)/$(BANK_BUILD) \
    RESULTS_DIR=$(CURDIR)/$(BANK_RESULTS) \
    LOG_DIR=$(CURDIR)/$(BANK_LOGS) \
    REPORTS_DIR=$(CURDIR)/$(BANK_REPORTS) \
    OBJECTS_DIR=$(CURDIR)/$(BANK_BUILD)/objects \
    SKIP_REPORT_METRICS=1

export FLOW_HOME BANK_RTL BANK_RTL_DIR BANK_SDC

# ----------------------------------------------------------------------------
# Input sums
# ----------------------------------------------------------------------------
# $(1) name, $(2) files, $(3) words that count too
define bank-sum
$(BANK_SUMS)/$(1).sum: FORCE $(2)
	@mkdir -p $(BANK_SUMS)
	@{ sha256sum $(2) && echo '$(3)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "bank: inputs of $(1) changed"; fi
endef

FORCE:
.PHONY: FORCE

# A stage's sum holds the settings files and the words of the layout tool's
# command line, so that an edit elsewhere in this file reruns nothing.
BANK_FLOW_FILES = flow/config.mk $(BANK_SDC)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
$(eval $(call bank-sum,synth,$(BANK_RTL) $(wildcard $(BANK_RTL_DIR)/*.vh) $(BANK_SDC) tools/synth.tcl,$(GATESYN) $(BANK_DEPTH)))

$(BANK_SYNTH)/trf_bank.v: $(BANK_SUMS)/synth.sum
	@mkdir -p $(BANK_SYNTH)
	$(GATESYN) tools/synth.tcl $(BANK_SYNTH) $(BANK_DEPTH) > $(BANK_SYNTH)/synth.log 2>&1 \
	    || { tail -20 $(BANK_SYNTH)/synth.log; exit 1; }
	@grep -E "FLOW-04[012]" $(BANK_SYNTH)/synth.log

.PHONY: bank-synth
bank-synth: $(BANK_SYNTH)/trf_bank.v

# Cell counts at each queue depth, each in a folder of its own
.PHONY: bank-depths
bank-depths:
	@for depth in 1 2 3; do \
	    mkdir -p $(BANK_BUILD)/depth_$$depth; \
	    $(GATESYN) tools/synth.tcl $(BANK_BUILD)/depth_$$depth $$depth \
	        > $(BANK_BUILD)/depth_$$depth/synth.log 2>&1 || exit 1; \
	    echo "WQ_DEPTH $$depth: `grep -m1 FLOW-040 $(BANK_BUILD)/depth_$$depth/synth.log`"; \
	done

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------
# $(1) stage, $(2) result it reads, $(3) scripts it reads
define bank-stage
$(eval $(call bank-sum,$(1),$(2) $(3) $(BANK_FLOW_FILES),$(BANK_ORFS)))

$(BANK_RESULTS)/$(1).odb: $(BANK_SUMS)/$(1).sum
	$(BANK_ORFS) do-$(1)
	BANK_ODB=$(BANK_RESULTS)/$(1).odb BANK_DEF=$(BANK_RESULTS)/$(1).def \
	    $(LAYPNR) -no_init -exit flow/write_def.tcl > $(BANK_LOGS)/$(1)_def.log 2>&1
endef

$(eval $(call bank-sum,1_synth,$(BANK_SYNTH)/trf_bank.v $(BANK_FLOW_FILES),$(BANK_ORFS)))

$(BANK_RESULTS)/1_synth.odb: $(BANK_SUMS)/1_synth.sum $(BANK_SYNTH)/trf_bank.v
	@mkdir -p $(BANK_RESULTS) $(BANK_LOGS) $(BANK_REPORTS)
	cp $(BANK_SYNTH)/trf_bank.v $(BANK_RESULTS)/1_2_yosys.v
	cp $(BANK_SYNTH)/trf_bank.v $(BANK_RESULTS)/1_synth.v
	cp $(BANK_SDC) $(BANK_RESULTS)/1_2_yosys.sdc
	$(BANK_ORFS) do-1_synth

$(eval $(call bank-stage,2_1_floorplan,$(BANK_RESULTS)/1_synth.odb,flow/scan_swap.tcl flow/io_constraints.tcl))
$(eval $(call bank-stage,2_2_floorplan_macro,$(BANK_RESULTS)/2_1_floorplan.odb,flow/macro_place.tcl))
$(eval $(call bank-stage,2_3_floorplan_tapcell,$(BANK_RESULTS)/2_2_floorplan_macro.odb,flow/tapcell.tcl))
$(eval $(call bank-stage,2_4_floorplan_pdn,$(BANK_RESULTS)/2_3_floorplan_tapcell.odb,flow/pdn.tcl))

$(BANK_RESULTS)/2_floorplan.odb: $(BANK_RESULTS)/2_4_floorplan_pdn.odb
	cp $(BANK_RESULTS)/2_4_floorplan_pdn.odb $@
	cp $(BANK_RESULTS)/2_1_floorplan.sdc $(BANK_RESULTS)/2_floorplan.sdc

$(eval $(call bank-stage,3_1_place_gp_skip_io,$(BANK_RESULTS)/2_floorplan.odb,))
$(eval $(call bank-stage,3_2_place_iop,$(BANK_RESULTS)/3_1_place_gp_skip_io.odb,))
$(eval $(call bank-stage,3_3_place_gp,$(BANK_RESULTS)/3_2_place_iop.odb,flow/place_post.tcl flow/spares.tcl flow/scan_stitch.tcl))
$(eval $(call bank-stage,3_4_place_resized,$(BANK_RESULTS)/3_3_place_gp.odb,))
$(eval $(call bank-stage,3_5_place_dp,$(BANK_RESULTS)/3_4_place_resized.odb,))

$(BANK_RESULTS)/3_place.odb: $(BANK_RESULTS)/3_5_place_dp.odb
	cp $(BANK_RESULTS)/3_5_place_dp.odb $@
	cp $(BANK_RESULTS)/3_5_place_dp.def $(BANK_RESULTS)/3_place.def
	cp $(BANK_RESULTS)/2_floorplan.sdc $(BANK_RESULTS)/3_place.sdc

$(eval $(call bank-stage,4_1_cts,$(BANK_RESULTS)/3_place.odb,flow/cts_post.tcl flow/scan_reorder.tcl))

$(BANK_RESULTS)/4_cts.odb: $(BANK_RESULTS)/4_1_cts.odb
	cp $(BANK_RESULTS)/4_1_cts.odb $@
	cp $(BANK_RESULTS)/4_1_cts.def $(BANK_RESULTS)/4_cts.def

$(eval $(call bank-stage,5_1_grt,$(BANK_RESULTS)/4_cts.odb,))
$(eval $(call bank-stage,5_2_route,$(BANK_RESULTS)/5_1_grt.odb,))
$(eval $(call bank-stage,5_3_fillcell,$(BANK_RESULTS)/5_2_route.odb,))

# Hold repair on the routed layout's extraction
$(eval $(call bank-sum,5_4_eco,$(BANK_RESULTS)/5_3_fillcell.odb flow/eco_hold.tcl $(BANK_FLOW_FILES),$(BANK_ORFS)))

$(BANK_RESULTS)/5_4_eco.odb: $(BANK_SUMS)/5_4_eco.sum
	rm -f $@ $(BANK_RESULTS)/5_4_eco.sdc
	$(BANK_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_hold.tcl RUN_LOG_NAME_STEM=5_4_eco
	@test -s $@ && test -s $(BANK_RESULTS)/5_4_eco.sdc

$(BANK_RESULTS)/5_route.odb: $(BANK_RESULTS)/5_4_eco.odb
	cp $(BANK_RESULTS)/5_4_eco.odb $@
	cp $(BANK_RESULTS)/5_4_eco.sdc $(BANK_RESULTS)/5_route.sdc

# Fill, final report, netlist and GDS
$(eval $(call bank-sum,6_final,$(BANK_RESULTS)/5_route.odb $(BANK_FLOW_FILES),$(BANK_ORFS)))

$(BANK_RESULTS)/6_final.def $(BANK_RESULTS)/6_final.odb $(BANK_RESULTS)/6_final.gds &: $(BANK_SUMS)/6_final.sum
	$(BANK_ORFS) do-finish
	$(BANK_ORFS) do-gds
	@test -s $(BANK_RESULTS)/6_final.odb && test -s $(BANK_RESULTS)/6_final.gds

.PHONY: bank-floorplan bank-gp bank-place bank-cts bank-route bank-final
bank-floorplan: $(BANK_RESULTS)/2_floorplan.odb
bank-gp:        $(BANK_RESULTS)/3_3_place_gp.odb
bank-place:     $(BANK_RESULTS)/3_place.odb
bank-cts:       $(BANK_RESULTS)/4_cts.odb
bank-route:     $(BANK_RESULTS)/5_route.odb
bank-final:     $(BANK_RESULTS)/6_final.def

# A script of the layout's in the flow's settings, as BANK_SCRIPT=FILE
.PHONY: bank-run
bank-run:
	$(BANK_ORFS) run RUN_SCRIPT=$(CURDIR)/$(BANK_SCRIPT) RUN_LOG_NAME_STEM=$(basename $(notdir $(BANK_SCRIPT)))

# ----------------------------------------------------------------------------
# Stop rules through global placement
# ----------------------------------------------------------------------------
# $(1) stage, $(2) 1 to judge the grid, $(3) 1 to judge endpoints. BANK_CHECK_SDC and
# BANK_CHECK_EDIT let a bad case from tests/cases stand in.
BANK_CHECK_SDC  ?= $(BANK_SDC)
BANK_CHECK_EDIT ?=

define bank-check
	BANK_CHECK_ODB=$(CURDIR)/$(BANK_RESULTS)/$(1).odb \
	BANK_CHECK_SDC=$(abspath $(BANK_CHECK_SDC)) \
	BANK_CHECK_EDIT=$(if $(BANK_CHECK_EDIT),$(abspath $(BANK_CHECK_EDIT))) \
	BANK_CHECK_GRID=$(2) \
	BANK_CHECK_ENDPOINTS=$(3) \
	BANK_CHECK_REPORT=$(CURDIR)/$(BANK_REPORTS)/check_$(1).txt \
	    $(BANK_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_placed.tcl RUN_LOG_NAME_STEM=check_$(1) > /dev/null
	@cat $(BANK_REPORTS)/check_$(1).txt
	@test "`tail -1 $(BANK_REPORTS)/check_$(1).txt`" = "check_placed: pass"
endef

.PHONY: bank-check-floorplan bank-check-gp
bank-check-floorplan: $(BANK_RESULTS)/2_floorplan.odb
	@rm -f $(BANK_REPORTS)/check_2_floorplan.txt
	$(call bank-check,2_floorplan,1,0)

bank-check-gp: $(BANK_RESULTS)/3_3_place_gp.odb
	@rm -f $(BANK_REPORTS)/check_3_3_place_gp.txt
	$(call bank-check,3_3_place_gp,0,1)

# ----------------------------------------------------------------------------
# Equivalence of the placed netlist
# ----------------------------------------------------------------------------
# eqcheck refuses paths through the build link and inputs in its own
# folder, so it runs in the real folder with its inputs one below.
BANK_NLDM   = $(FLOW_HOME)/platforms/asap7/lib/NLDM
BANK_EQ_ODB ?= $(BANK_RESULTS)/3_3_place_gp.odb
BANK_REF_LIBS = $(foreach vt,RVT LVT SLVT,$(foreach group,INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    SIMPLE_$(vt)_SS_nldm_211120.lib.gz AO_$(vt)_SS_nldm_211120.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz \
    SEQ_$(vt)_SS_nldm_220123.lib,--lib $(BANK_NLDM)/asap7sc7p5t_$(group))) \
    --lib $(BANK_NLDM)/fakeram7_64x256.lib --lib $(BANK_NLDM)/fakeram7_64x21.lib

.PHONY: bank-eqcheck
bank-eqcheck: $(BANK_EQ_ODB) $(BANK_SYNTH)/trf_bank.v
	$(eval BANK_EQ := $(realpath $(BANK_BUILD))/eqcheck)
	rm -rf $(BANK_EQ) && mkdir -p $(BANK_EQ)/in
	$(GATESYN) ref --top trf_bank $(BANK_REF_LIBS) -I $(BANK_RTL_DIR) $(if $(BANK_DEPTH),-D TRF_WQ_DEPTH=$(BANK_DEPTH)) \
	    --remove-port scan_out --findings $(BANK_EQ)/in/ref.findings -o $(BANK_EQ)/in/ref.v $(BANK_RTL) \
	    > $(BANK_EQ)/ref.log 2>&1 || { cat $(BANK_EQ)/ref.log; exit 1; }
	BANK_ODB=$(BANK_EQ_ODB) BANK_NETLIST=$(BANK_EQ)/in/net.v BANK_DROP_PORTS="scan_out*" \
	    $(LAYPNR) -no_init -exit flow/write_netlist.tcl > $(BANK_EQ)/netlist.log 2>&1
	cp -r $(BANK_SYNTH)/stages $(BANK_EQ)/in/stages
	sed 's|@NLDM@|$(BANK_NLDM)|g' tools/eqcheck_bank.yaml > $(BANK_EQ)/job.yaml
	cd $(BANK_EQ) && status=0 && { $(EQCHECK) --config job.yaml > run.log 2>&1 || status=$$?; } && \
	    { grep "Verdict" run.log || true; } && exit $$status

# Placed timing report, as BANK_STAGE=3_place
BANK_STAGE ?= 3_place

.PHONY: bank-timing
bank-timing: $(BANK_RESULTS)/$(BANK_STAGE).odb
	BANK_STAGE=$(BANK_STAGE) $(BANK_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_timing.tcl \
	    RUN_LOG_NAME_STEM=$(BANK_STAGE)_timing > /dev/null
	@head -2 $(BANK_REPORTS)/$(BANK_STAGE)_timing.txt

# ----------------------------------------------------------------------------
# CI: the flow through global placement and its checks
# ----------------------------------------------------------------------------
.PHONY: bank-ci bank-check-cases
bank-ci: bank-check-floorplan bank-check-gp bank-eqcheck
	python3 scripts/check_floorplan.py --level trf_bank --config flow/config.mk --global \
	    --def $(BANK_RESULTS)/3_3_place_gp.def
	python3 scripts/slvt_share.py $(BANK_RESULTS)/3_3_place_gp.def

# Each bad case must make its check fail, for the reason it was made for.
# $(1) setting, $(2) words that the failure must hold
define bank-case
	@if $(MAKE) --no-print-directory bank-check-gp $(1) > /dev/null 2>&1; then \
	    echo "bank: $(1) passed the placed check"; exit 1; fi
	@grep -q "$(2)" $(BANK_REPORTS)/check_3_3_place_gp.txt || \
	    { echo "bank: $(1) failed, but not on $(2)"; exit 1; }
	@echo "bank: $(1) fails the placed check on $(2), as it must"
endef

bank-check-cases: $(BANK_RESULTS)/3_3_place_gp.odb
	$(call bank-case,BANK_CHECK_SDC=tests/cases/bank_sdc_unmatched.sdc,constraint matches nothing)
	$(call bank-case,BANK_CHECK_SDC=tests/cases/bank_sdc_unconstrained.sdc,unconstrained endpoints)
	$(call bank-case,BANK_CHECK_EDIT=tests/cases/bank_macro_overlap.tcl,overlaps)
	$(call bank-case,BANK_CHECK_EDIT=tests/cases/bank_supply_open.tcl,is not on a POWER net)
	@status=0; python3 scripts/check_floorplan.py --level trf_bank --config flow/config.mk \
	    --def tests/cases/bank_floorplan_flipped.def > $(BANK_REPORTS)/case_floorplan.txt || status=$$?; \
	    test "$$status" = 1
	@grep -q "do not face each other" $(BANK_REPORTS)/case_floorplan.txt
	@echo "bank: bank_floorplan_flipped.def fails check_floorplan, as it must"
	@status=0; python3 scripts/slvt_share.py tests/cases/slvt_heavy.v > $(BANK_REPORTS)/case_slvt.txt || status=$$?; \
	    test "$$status" = 1
	@echo "bank: slvt_heavy.v fails slvt_share, as it must"
	@$(MAKE) --no-print-directory bank-check-gp > /dev/null

# ----------------------------------------------------------------------------
# Views for the top
# ----------------------------------------------------------------------------
# One session a corner, from BANK_VIEW_STAGE (the final layout by default).
BANK_VIEW_STAGE ?= 6_final
BANK_VIEWS      := $(BANK_BUILD)/views

.PHONY: bank-views
bank-views: $(BANK_RESULTS)/$(BANK_VIEW_STAGE).odb
	@mkdir -p $(BANK_VIEWS)
	@rm -f $(BANK_VIEWS)/trf_bank.lef $(BANK_VIEWS)/trf_bank_*.lib
	@for corner in SS TT FF; do \
	    BANK_VIEW_CORNER=$$corner BANK_VIEW_STAGE=$(BANK_VIEW_STAGE) BANK_VIEW_DIR=$(CURDIR)/$(BANK_VIEWS) \
	    BANK_VIEW_SDC=$(CURDIR)/constraints/trf_bank_views.sdc \
	        $(BANK_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/write_views.tcl RUN_LOG_NAME_STEM=views_$$corner > /dev/null; \
	    test -s $(BANK_VIEWS)/trf_bank_$$corner.lib || { echo "bank: no $$corner view"; exit 1; }; \
	done
	@test -s $(BANK_VIEWS)/trf_bank.lef
	@echo "bank: views of $(BANK_VIEW_STAGE) in $(BANK_VIEWS)"

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------
.PHONY: bank-images
bank-images: $(BANK_RESULTS)/3_place.odb $(BANK_RESULTS)/6_final.def
	@mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen BANK_DEF=$(BANK_RESULTS)/3_place.def BANK_IMAGE=doc/images/trf_bank_place.png \
	    BANK_IMAGE_WIDTH=600 openroad -no_init -exit flow/save_image.tcl > $(BANK_LOGS)/images.log 2>&1
	QT_QPA_PLATFORM=offscreen BANK_DEF=$(BANK_RESULTS)/6_final.def BANK_IMAGE=doc/images/trf_bank_route.png \
	    BANK_IMAGE_WIDTH=600 openroad -no_init -exit flow/save_image.tcl >> $(BANK_LOGS)/images.log 2>&1

# ----------------------------------------------------------------------------
# Clock tree slew at every corner and mode
# ----------------------------------------------------------------------------
# The parasitics of each corner are the sign-off run's own.
BANK_CLOCK_SLEW_LIMIT ?= 85
BANK_SIGNOFF_RUN      ?= build/signoff/trf_bank

.PHONY: bank-clock-slew bank-clock-slew-case
bank-clock-slew:
	@test -f $(BANK_RESULTS)/6_final.def || { echo "check_clock_slew: FAIL, cannot run: no $(BANK_RESULTS)/6_final.def"; exit 2; }
	@for corner in SS TT FF; do for mode in func shift; do \
	    status=0; \
	    test -f $(BANK_SIGNOFF_RUN)/parasitics/$$corner.spef \
	        || { echo "check_clock_slew: FAIL, cannot run: no $(BANK_SIGNOFF_RUN)/parasitics/$$corner.spef"; exit 2; }; \
	    CLOCK_SLEW_DEF=$(BANK_RESULTS)/6_final.def CLOCK_SLEW_SPEF=$(BANK_SIGNOFF_RUN)/parasitics/$$corner.spef \
	    CLOCK_SLEW_SDC=$(BANK_SDC) CLOCK_SLEW_CORNER=$$corner CLOCK_SLEW_LIMIT=$(BANK_CLOCK_SLEW_LIMIT) \
	    SIGNOFF_MODE=$$mode openroad -no_init -exit scripts/check_clock_slew.tcl \
	        > $(BANK_LOGS)/clock_slew_$${corner}_$$mode.log 2>&1 || status=$$?; \
	    grep "^check_clock_slew" $(BANK_LOGS)/clock_slew_$${corner}_$$mode.log | head -3; \
	    test $$status -eq 0 || exit 1; \
	done; done

# A limit of 20 ps, which the tree cannot meet, must be refused.
bank-clock-slew-case: $(BANK_RESULTS)/6_final.def
	@status=0; \
	CLOCK_SLEW_DEF=$(BANK_RESULTS)/6_final.def CLOCK_SLEW_SPEF=$(BANK_SIGNOFF_RUN)/parasitics/SS.spef \
	CLOCK_SLEW_SDC=$(BANK_SDC) CLOCK_SLEW_CORNER=SS CLOCK_SLEW_LIMIT=20 SIGNOFF_MODE=func \
	    openroad -no_init -exit scripts/check_clock_slew.tcl > $(BANK_LOGS)/clock_slew_case.log 2>&1 || status=$$?; \
	grep "^check_clock_slew" $(BANK_LOGS)/clock_slew_case.log | tail -2; \
	test $$status -eq 1 && grep -q "pins over the limit" $(BANK_LOGS)/clock_slew_case.log \
	    || { echo "bank-clock-slew-case: a limit of 20 ps was not refused"; exit 1; }
