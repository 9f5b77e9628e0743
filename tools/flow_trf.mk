# ============================================================================
# flow_trf.mk              tool commands of the top-level flow
# ============================================================================
# Every stage runs again only when the content of its inputs has changed:
# each keeps a sum of its inputs, which is rewritten only when it differs.

FLOW_HOME   ?= /opt/orfs/flow
# The layout repeats exactly only at one thread count. The signed-off top
# (run trf 21) was built at 8.
TRF_THREADS ?= 8
TRF_ROUTE_THREADS ?= 8
TRF_BUILD   ?= build/trf

GATESYN ?= gatesyn
LAYPNR  ?= /usr/local/bin/laypnr

TRF_RTL_DIR  ?= rtl
TRF_RTL      ?= $(sort $(wildcard rtl/*.v))
TRF_SDC      ?= constraints/trf.sdc
TRF_BANK_LEF ?= build/trf_bank/views/trf_bank.lef
# An empty value from the environment counts as unset: a make call made
# before the views existed exports TRF_BANK_LIB empty to later ones.
ifeq ($(strip $(TRF_BANK_LIB)),)
TRF_BANK_LIB := $(wildcard build/trf_bank/views/trf_bank_SS.lib)
endif
ifeq ($(strip $(TRF_BANK_FAST_LIB)),)
TRF_BANK_FAST_LIB := $(wildcard build/trf_bank/views/trf_bank_FF.lib)
endif
TRF_BANK_GDS ?= build/trf_bank/results/6_final.gds

TRF_RESULTS := $(TRF_BUILD)/results
TRF_LOGS    := $(TRF_BUILD)/logs
TRF_REPORTS := $(TRF_BUILD)/reports
TRF_SUMS    := $(TRF_BUILD)/sums
TRF_SYNTH   := $(TRF_BUILD)/synth

# The platform sets DONT_USE_CELLS itself, so the list is given here.
# Repair buffers and inverters are RVT or LVT: with SLVT ones they made up
# 13,785 of 17,867 SLVT cells at placement, 29.2% of all against the 32%
# limit, before the tree and hold repair.
TRF_DONT_USE ?= *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* \
    BUF*_ASAP7_75t_SL INV*_ASAP7_75t_SL

TRF_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(CURDIR)/flow/trf/config.mk \
    FLOW_HOME=$(FLOW_HOME) \
    OPENROAD_EXE=$(LAYPNR) \
    NUM_CORES=$(TRF_THREADS) \
    SYNTH_NETLIST_FILES=$(CURDIR)/$(TRF_SYNTH)/trf.v \
    DONT_USE_CELLS="$(TRF_DONT_USE)" \
    TRF_BANK_LEF=$(abspath $(TRF_BANK_LEF)) \
    TRF_BANK_SLOW="$(abspath $(TRF_BANK_LIB))" \
    TRF_BANK_FAST="$(abspath $(TRF_BANK_FAST_LIB))" \
    WORK_HOME=$(CURDIR)/$(TRF_BUILD) \
    RESULTS_DIR=$(CURDIR)/$(TRF_RESULTS) \
    LOG_DIR=$(CURDIR)/$(TRF_LOGS) \
    REPORTS_DIR=$(CURDIR)/$(TRF_REPORTS) \
    OBJECTS_DIR=$(CURDIR)/$(TRF_BUILD)/objects \
    SKIP_REPORT_METRICS=1

export FLOW_HOME TRF_RTL TRF_RTL_DIR TRF_SDC TRF_BANK_LEF TRF_BANK_LIB

# ----------------------------------------------------------------------------
# Input sums
# ----------------------------------------------------------------------------
# $(1) name, $(2) files, $(3) words that count too
define trf-sum
$(TRF_SUMS)/$(1).sum: FORCE $(2)
	@mkdir -p $(TRF_SUMS)
	@{ sha256sum $(2) && echo '$(3)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "trf: inputs of $(1) changed"; fi
endef

FORCE:
.PHONY: FORCE

TRF_FLOW_FILES = flow/trf/config.mk tools/flow_trf.mk $(TRF_SDC) $(TRF_BANK_LEF) $(TRF_BANK_LIB) $(TRF_BANK_FAST_LIB)

.PHONY: trf-bank-views
trf-bank-views:
	@test -f $(TRF_BANK_LEF) || { echo "trf: no partition abstract $(TRF_BANK_LEF)"; exit 1; }

# The partition's results come from its own targets, which must run first
# in a make call of their own: TRF_BANK_LIB is found when this file is read.
$(TRF_BANK_LEF) $(TRF_BANK_GDS):
	@echo "trf: no $@, run make bank-final bank-views first"; exit 1

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
$(eval $(call trf-sum,synth,$(TRF_RTL) $(wildcard $(TRF_RTL_DIR)/*.vh) $(TRF_SDC) tools/trf_synth.tcl $(TRF_BANK_LEF) $(TRF_BANK_LIB),))

$(TRF_SYNTH)/trf.v: $(TRF_SUMS)/synth.sum | trf-bank-views
	@mkdir -p $(TRF_SYNTH)
	SYNTH_THREADS=$(TRF_THREADS) $(GATESYN) tools/trf_synth.tcl $(TRF_SYNTH) > $(TRF_SYNTH)/synth.log 2>&1 \
	    || { tail -20 $(TRF_SYNTH)/synth.log; exit 1; }
	@grep -E "FLOW-04[0-6]" $(TRF_SYNTH)/synth.log

.PHONY: trf-synth
trf-synth: $(TRF_SYNTH)/trf.v

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------
# $(1) stage, $(2) result it reads, $(3) scripts it reads
define trf-stage
$(eval $(call trf-sum,$(1),$(2) $(3) $(TRF_FLOW_FILES)))

$(TRF_RESULTS)/$(1).odb: $(TRF_SUMS)/$(1).sum
	$(TRF_ORFS) NUM_CORES=$(if $(filter 5_2_route,$(1)),$(TRF_ROUTE_THREADS),$(TRF_THREADS)) do-$(1)
	TRF_ODB=$(TRF_RESULTS)/$(1).odb TRF_DEF=$(TRF_RESULTS)/$(1).def \
	    $(LAYPNR) -no_init -exit flow/trf/write_def.tcl > $(TRF_LOGS)/$(1)_def.log 2>&1
endef

$(eval $(call trf-sum,1_synth,$(TRF_SYNTH)/trf.v $(TRF_FLOW_FILES)))

$(TRF_RESULTS)/1_synth.odb: $(TRF_SUMS)/1_synth.sum $(TRF_SYNTH)/trf.v
	@mkdir -p $(TRF_RESULTS) $(TRF_LOGS) $(TRF_REPORTS)
	cp $(TRF_SYNTH)/trf.v $(TRF_RESULTS)/1_2_yosys.v
	cp $(TRF_SYNTH)/trf.v $(TRF_RESULTS)/1_synth.v
	cp $(TRF_SDC) $(TRF_RESULTS)/1_2_yosys.sdc
	$(TRF_ORFS) do-1_synth
	TRF_ODB=$(TRF_RESULTS)/1_synth.odb TRF_DEF=$(TRF_RESULTS)/1_synth.def \
	    $(LAYPNR) -no_init -exit flow/trf/write_def.tcl > $(TRF_LOGS)/1_synth_def.log 2>&1

$(eval $(call trf-stage,2_1_floorplan,$(TRF_RESULTS)/1_synth.odb,flow/trf/floorplan_pre.tcl flow/scan_swap.tcl))
$(eval $(call trf-stage,2_2_floorplan_macro,$(TRF_RESULTS)/2_1_floorplan.odb,flow/trf/macro_place.tcl flow/trf/io_constraints.tcl constraints/trf_pins.csv))
$(eval $(call trf-stage,2_3_floorplan_tapcell,$(TRF_RESULTS)/2_2_floorplan_macro.odb,flow/tapcell.tcl))
$(eval $(call trf-stage,2_4_floorplan_pdn,$(TRF_RESULTS)/2_3_floorplan_tapcell.odb,flow/trf/pdn.tcl flow/trf/m7_reservation.tcl))

$(TRF_RESULTS)/2_floorplan.odb: $(TRF_RESULTS)/2_4_floorplan_pdn.odb
	cp $(TRF_RESULTS)/2_4_floorplan_pdn.odb $@
	cp $(TRF_RESULTS)/2_4_floorplan_pdn.def $(TRF_RESULTS)/2_floorplan.def
	cp $(TRF_RESULTS)/2_1_floorplan.sdc $(TRF_RESULTS)/2_floorplan.sdc

$(eval $(call trf-stage,3_1_place_gp_skip_io,$(TRF_RESULTS)/2_floorplan.odb,))
$(eval $(call trf-stage,3_2_place_iop,$(TRF_RESULTS)/3_1_place_gp_skip_io.odb,))
$(eval $(call trf-stage,3_3_place_gp,$(TRF_RESULTS)/3_2_place_iop.odb,flow/trf/place_post.tcl flow/trf/revision_ties.tcl))
$(eval $(call trf-stage,3_4_place_resized,$(TRF_RESULTS)/3_3_place_gp.odb,flow/trf/place_repair.tcl flow/spares.tcl \
    flow/trf/scan_stitch.tcl flow/trf/port_ties.tcl))
$(eval $(call trf-stage,3_5_place_dp,$(TRF_RESULTS)/3_4_place_resized.odb,))

$(TRF_RESULTS)/3_place.odb: $(TRF_RESULTS)/3_5_place_dp.odb
	cp $(TRF_RESULTS)/3_5_place_dp.odb $@
	cp $(TRF_RESULTS)/3_5_place_dp.def $(TRF_RESULTS)/3_place.def
	cp $(TRF_RESULTS)/2_floorplan.sdc $(TRF_RESULTS)/3_place.sdc

.PHONY: trf-floorplan trf-gp trf-place
trf-floorplan: $(TRF_RESULTS)/2_floorplan.odb
trf-gp:        $(TRF_RESULTS)/3_3_place_gp.odb
trf-place:     $(TRF_RESULTS)/3_place.odb

# ----------------------------------------------------------------------------
# Placed timing
# ----------------------------------------------------------------------------
$(TRF_REPORTS)/place_timing.txt: $(TRF_RESULTS)/3_place.odb flow/trf/report_place.tcl $(TRF_SDC)
	$(TRF_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/trf/report_place.tcl RUN_LOG_NAME_STEM=report_place \
	    TRF_TIMING_REPORT=$(CURDIR)/$@ > /dev/null
	@grep -E "^(wns|tns|hold)" $@

.PHONY: trf-place-timing
trf-place-timing: $(TRF_REPORTS)/place_timing.txt

# ----------------------------------------------------------------------------
# Clock tree and global route
# ----------------------------------------------------------------------------
$(eval $(call trf-stage,4_1_cts,$(TRF_RESULTS)/3_place.odb,flow/trf/cts_pre.tcl flow/trf/cts_post.tcl \
    flow/trf/clock_trunk.tcl flow/trf/clock_balance.tcl flow/trf/clock_arrivals.tcl flow/scan_reorder.tcl))

$(TRF_RESULTS)/4_cts.odb: $(TRF_RESULTS)/4_1_cts.odb
	cp $(TRF_RESULTS)/4_1_cts.odb $@
	cp $(TRF_RESULTS)/4_1_cts.def $(TRF_RESULTS)/4_cts.def

$(eval $(call trf-stage,5_1_grt,$(TRF_RESULTS)/4_cts.odb,flow/trf/grt_pre.tcl flow/trf/grt_constraints.tcl \
    flow/trf/grt_post.tcl flow/trf/report_tree.tcl))

# The hook after global route picks the budget reference on the router's
# wires before it runs grt_post.tcl.
$(TRF_RESULTS)/5_1_grt.odb: private TRF_ORFS += POST_GLOBAL_ROUTE_TCL=$(CURDIR)/flow/trf/grt_constraints.tcl

$(eval $(call trf-stage,5_2_route,$(TRF_RESULTS)/5_1_grt.odb,))
$(eval $(call trf-stage,5_3_fillcell,$(TRF_RESULTS)/5_2_route.odb,))

# Hold repair on the extracted routed layout
$(eval $(call trf-sum,5_4_eco,$(TRF_RESULTS)/5_3_fillcell.odb flow/trf/eco.tcl flow/trf/clock_arrivals.tcl $(TRF_FLOW_FILES)))

$(TRF_RESULTS)/5_4_eco.odb: $(TRF_SUMS)/5_4_eco.sum
	rm -f $@ $(TRF_RESULTS)/5_4_eco.sdc
	$(TRF_ORFS) NUM_CORES=$(TRF_ROUTE_THREADS) run RUN_SCRIPT=$(CURDIR)/flow/trf/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	@test -s $@ && test -s $(TRF_RESULTS)/5_4_eco.sdc

# The routed SDC is the repair stage's, whose budget reference was picked
# on its own extraction.
$(TRF_RESULTS)/5_route.odb: $(TRF_RESULTS)/5_4_eco.odb
	cp $(TRF_RESULTS)/5_4_eco.odb $@
	cp $(TRF_RESULTS)/5_4_eco.sdc $(TRF_RESULTS)/5_route.sdc

# Metal fill, final report, netlist, and the GDS with the partition's own.
# The final report's hook writes 6_final.sdc again, with the reference
# picked on the final extraction.
$(eval $(call trf-sum,6_final,$(TRF_RESULTS)/5_route.odb $(TRF_BANK_GDS) flow/trf/final_constraints.tcl \
    $(TRF_FLOW_FILES)))

$(TRF_RESULTS)/6_final.def $(TRF_RESULTS)/6_final.odb $(TRF_RESULTS)/6_final.gds &: $(TRF_SUMS)/6_final.sum
	$(TRF_ORFS) do-finish POST_FINAL_REPORT_TCL=$(CURDIR)/flow/trf/final_constraints.tcl
	$(TRF_ORFS) do-gds ADDITIONAL_GDS=$(abspath $(TRF_BANK_GDS)) GDS_ALLOW_EMPTY='fakeram.*'
	@test -s $(TRF_RESULTS)/6_final.gds

.PHONY: trf-cts trf-grt trf-route trf-final
trf-cts:   $(TRF_RESULTS)/4_cts.odb
trf-grt:   $(TRF_RESULTS)/5_1_grt.odb
trf-route: $(TRF_RESULTS)/5_route.odb
trf-final: $(TRF_RESULTS)/6_final.def

# Tree timing at SS and FF with propagated clocks, clock slew and the
# skew of the port registers
$(TRF_REPORTS)/cts_timing.txt: $(TRF_RESULTS)/4_cts.odb flow/trf/report_tree.tcl
	TRF_STAGE=4_cts TRF_TIMING_REPORT=$(CURDIR)/$@ $(TRF_ORFS) run \
	    RUN_SCRIPT=$(CURDIR)/flow/trf/report_tree.tcl RUN_LOG_NAME_STEM=report_cts > /dev/null
	@grep -E "^(wns|tns|hold|clock slew|port skew)" $@

# A script of the layout's in the flow's settings, as TRF_SCRIPT=FILE
.PHONY: trf-run
trf-run:
	$(TRF_ORFS) run RUN_SCRIPT=$(abspath $(TRF_SCRIPT)) RUN_LOG_NAME_STEM=$(basename $(notdir $(TRF_SCRIPT)))

.PHONY: trf-cts-timing trf-grt-timing
trf-cts-timing: $(TRF_REPORTS)/cts_timing.txt

# Overflow of the last route, after the repair of grt_post.tcl
trf-grt-timing: $(TRF_RESULTS)/5_1_grt.odb
	@grep -E "^(wns|tns|hold|clock slew|port skew)" $(TRF_REPORTS)/grt_timing.txt
	@grep "GRT-9010" $(TRF_LOGS)/5_1_grt.log | tail -1

# ----------------------------------------------------------------------------
# Checks and picture
# ----------------------------------------------------------------------------
TRF_CHECK = python3 scripts/check_top_floorplan.py --config flow/trf/config.mk --bank-lef $(TRF_BANK_LEF)

.PHONY: trf-check-floorplan trf-check-cases trf-picture trf-route-picture
trf-check-floorplan: $(TRF_RESULTS)/3_place.odb
	$(TRF_CHECK) --def $(TRF_RESULTS)/3_place.def

# Each bad case must fail on its own rule, with exit 1.
TRF_CASES = m7:tests/cases/trf_m7_wide_strap.def layers:tests/cases/trf_wire_above_m7.def

trf-check-cases:
	@for case in $(TRF_CASES); do \
	    rule=$${case%%:*}; file=$${case#*:}; \
	    status=0; $(TRF_CHECK) --def $$file --only $$rule > $(TRF_BUILD)/check_case.log 2>&1 || status=$$?; \
	    cat $(TRF_BUILD)/check_case.log; \
	    if [ $$status -ne 1 ] || ! grep -q FAIL $(TRF_BUILD)/check_case.log; then \
	        echo "trf: $$file was not refused by the $$rule rule"; exit 1; \
	    fi; \
	done

trf-picture: $(TRF_RESULTS)/3_place.odb
	QT_QPA_PLATFORM=offscreen TRF_PICTURE_DEF=$(TRF_RESULTS)/3_place.def \
	    TRF_PICTURE=$(CURDIR)/doc/images/trf_place.png \
	    openroad -no_init -exit flow/trf/picture.tcl > $(TRF_LOGS)/picture.log 2>&1

trf-route-picture: $(TRF_RESULTS)/5_1_grt.odb
	QT_QPA_PLATFORM=offscreen TRF_PICTURE_DEF=$(TRF_RESULTS)/5_1_grt.def \
	    TRF_PICTURE=$(CURDIR)/doc/images/trf_route.png \
	    openroad -no_init -exit flow/trf/picture.tcl > $(TRF_LOGS)/picture_route.log 2>&1 \
	    || { tail -5 $(TRF_LOGS)/picture_route.log; exit 1; }

# ----------------------------------------------------------------------------
# Synthesis without the partition's views, for CI
# ----------------------------------------------------------------------------
TRF_SYNTH_CI := $(TRF_BUILD)/synth_ci

.PHONY: trf-synth-ci
trf-synth-ci:
	@mkdir -p $(TRF_SYNTH_CI)
	TRF_BANK_LEF= TRF_BANK_LIB= SYNTH_THREADS=$(TRF_THREADS) $(GATESYN) tools/trf_synth.tcl $(TRF_SYNTH_CI) \
	    > $(TRF_SYNTH_CI)/synth.log 2>&1 || { tail -20 $(TRF_SYNTH_CI)/synth.log; exit 1; }
	@grep -E "FLOW-04[0-6]" $(TRF_SYNTH_CI)/synth.log
