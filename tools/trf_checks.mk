# ============================================================================
# trf_checks.mk            top-level checks on the final layout
# ============================================================================
# Kept apart from flow_trf.mk, whose content is an input of every layout
# stage.

# ----------------------------------------------------------------------------
# Clock tree slew at every corner and mode
# ----------------------------------------------------------------------------
# On the final layout with the sign-off run's parasitics of each corner and
# the partition's timing view of that corner
TRF_CLOCK_SLEW_LIMIT ?= 85
TRF_SIGNOFF_RUN      ?= build/signoff/trf

.PHONY: trf-clock-slew
trf-clock-slew:
	@test -f $(TRF_RESULTS)/6_final.def || { echo "check_clock_slew: FAIL, cannot run: no $(TRF_RESULTS)/6_final.def"; exit 2; }
	@for corner in SS TT FF; do for mode in func shift; do \
	    status=0; \
	    test -f $(TRF_SIGNOFF_RUN)/parasitics/$$corner.spef \
	        || { echo "check_clock_slew: FAIL, cannot run: no $(TRF_SIGNOFF_RUN)/parasitics/$$corner.spef"; exit 2; }; \
	    CLOCK_SLEW_DEF=$(TRF_RESULTS)/6_final.def CLOCK_SLEW_SPEF=$(TRF_SIGNOFF_RUN)/parasitics/$$corner.spef \
	    CLOCK_SLEW_LEFS=$(TRF_BANK_LEF) CLOCK_SLEW_LIBS=$(dir $(TRF_BANK_LEF))trf_bank_$$corner.lib \
	    CLOCK_SLEW_SDC=$(TRF_SDC) CLOCK_SLEW_CORNER=$$corner CLOCK_SLEW_LIMIT=$(TRF_CLOCK_SLEW_LIMIT) \
	    SIGNOFF_MODE=$$mode openroad -no_init -exit scripts/check_clock_slew.tcl \
	        > $(TRF_LOGS)/clock_slew_$${corner}_$$mode.log 2>&1 || status=$$?; \
	    grep "^check_clock_slew" $(TRF_LOGS)/clock_slew_$${corner}_$$mode.log | head -3; \
	    test $$status -eq 0 || exit 1; \
	done; done


# ----------------------------------------------------------------------------
# Picture of the final layout
# ----------------------------------------------------------------------------
.PHONY: trf-final-picture
trf-final-picture:
	@test -f $(TRF_RESULTS)/6_final.def || { echo "trf: no final layout $(TRF_RESULTS)/6_final.def"; exit 2; }
	QT_QPA_PLATFORM=offscreen TRF_PICTURE_DEF=$(TRF_RESULTS)/6_final.def \
	    TRF_PICTURE=$(CURDIR)/doc/images/trf_final.png TRF_BANK_LEF=$(abspath $(TRF_BANK_LEF)) \
	    openroad -no_init -exit flow/trf/picture.tcl > $(TRF_LOGS)/picture_final.log 2>&1 \
	    || { tail -5 $(TRF_LOGS)/picture_final.log; exit 1; }


# Clock wires of the final layout, without the signal nets
.PHONY: trf-clock-picture
trf-clock-picture:
	@test -f $(TRF_RESULTS)/6_final.def || { echo "trf: no final layout $(TRF_RESULTS)/6_final.def"; exit 2; }
	QT_QPA_PLATFORM=offscreen TRF_PICTURE_DEF=$(TRF_RESULTS)/6_final.def \
	    TRF_PICTURE=$(CURDIR)/doc/images/trf_clock.png TRF_BANK_LEF=$(abspath $(TRF_BANK_LEF)) \
	    openroad -no_init -exit flow/trf/picture_clock.tcl > $(TRF_LOGS)/picture_clock.log 2>&1 \
	    || { tail -5 $(TRF_LOGS)/picture_clock.log; exit 1; }


# ----------------------------------------------------------------------------
# Bad cases of the partitions and chains rules
# ----------------------------------------------------------------------------
# Each case is rule:file:words, with + for a space in the words. The check
# must refuse the case with exit 1 and print the words after FAIL. A case
# ending in .py writes its DEF from the final layout into TRF_CASE_DIR, and
# the final layout must pass the same rule first, so that the edit alone
# is refused.
TRF_CASE_DIR ?= build/trf_cases
TRF_FLOORPLAN_CHECK = python3 scripts/check_top_floorplan.py --config flow/trf/config.mk --bank-lef $(TRF_BANK_LEF)
TRF_FLOORPLAN_CASES = partitions:trf_bank_channel_wide.def:the+channel+between+u_bank_0+and+u_bank_1 \
                      chains:trf_partition_chain_swap.py:u_bank_0+chain+5+does+not+reach+scan_out[5]

.PHONY: trf-floorplan-cases
trf-floorplan-cases:
	@mkdir -p $(TRF_CASE_DIR)
	@for case in $(TRF_FLOORPLAN_CASES); do \
	    rule=$${case%%:*}; rest=$${case#*:}; file=$${rest%%:*}; words=$${rest#*:}; words=$${words//+/ }; \
	    log=$(TRF_CASE_DIR)/$${file%.*}.log; def=tests/cases/$$file; \
	    if [ "$${file##*.}" = py ]; then \
	        def=$(TRF_CASE_DIR)/$${file%.py}.def; \
	        $(TRF_FLOORPLAN_CHECK) --def $(TRF_RESULTS)/6_final.def --only $$rule > $$log 2>&1 \
	            || { cat $$log; echo "trf: the final layout does not pass the $$rule rule, so $$file proves nothing"; exit 1; }; \
	        echo "trf: $(TRF_RESULTS)/6_final.def passes the $$rule rule"; \
	        python3 tests/cases/$$file $(TRF_RESULTS)/6_final.def $$def || exit 1; \
	    fi; \
	    status=0; $(TRF_FLOORPLAN_CHECK) --def $$def --only $$rule > $$log 2>&1 || status=$$?; \
	    cat $$log; \
	    if [ $$status -ne 1 ] || ! grep -qF "FAIL $$words" $$log; then \
	        echo "trf: $$file was not refused by the $$rule rule for $$words"; exit 1; \
	    fi; \
	    echo "trf: $$file refused by the $$rule rule, as it must"; \
	done


# ----------------------------------------------------------------------------
# Partition clock insertion, views against sign-off
# ----------------------------------------------------------------------------
.PHONY: bank-insertion
bank-insertion:
	python3 scripts/bank_insertion.py --views $(BANK_VIEWS) --signoff $(BANK_SIGNOFF_RUN)
