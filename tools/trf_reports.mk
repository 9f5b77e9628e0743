# ============================================================================
# trf_reports.mk           cell classes and room for B0 by laypnr
# ============================================================================

TRF_REPORT_OUT     ?= build/trf_reports
TRF_REPORT_THREADS ?= 2

# ----------------------------------------------------------------------------
# Placed cells by class
# ----------------------------------------------------------------------------
CELL_CLASS_STAGES ?= 3_place 6_final

.PHONY: cell-classes
cell-classes:
	@mkdir -p $(TRF_REPORT_OUT)
	@python3 scripts/cell_classes.py --top $(TRF_RESULTS) --partition $(BANK_RESULTS) \
	    $(addprefix --stage ,$(CELL_CLASS_STAGES)) | tee $(TRF_REPORT_OUT)/cell_classes.txt

# ----------------------------------------------------------------------------
# Room for B0 on the top
# ----------------------------------------------------------------------------
# An empty TRF_B0_SPEF extracts the layout instead, and 'placement' takes the
# placement estimates. Limits in ps and gates.
TRF_B0_STAGE       ?= 6_final
TRF_B0_SPEF        ?= build/signoff/trf/parasitics/SS.spef
TRF_B0_SLACK_LIMIT ?= 120
TRF_B0_SKEW_LIMIT  ?= 45
TRF_B0_GATES       ?= 150
TRF_B0_FLOPS       ?= 8

b0-room b0-room-case: TRF_THREADS = $(TRF_REPORT_THREADS)

# The run's log and path report go to TRF_REPORT_OUT, so nothing is
# written to the top's build.
.PHONY: b0-room
b0-room:
	@mkdir -p $(TRF_REPORT_OUT)
	@test -f $(TRF_RESULTS)/$(TRF_B0_STAGE).odb \
	    || { echo "report_b0_room: FAIL, cannot run: no $(TRF_RESULTS)/$(TRF_B0_STAGE).odb"; exit 2; }
	@status=0; \
	TRF_STAGE=$(TRF_B0_STAGE) TRF_SPEF=$(if $(filter placement,$(TRF_B0_SPEF)),placement,$(if $(TRF_B0_SPEF),$(abspath $(TRF_B0_SPEF)))) \
	TRF_B0_SLACK_LIMIT=$(TRF_B0_SLACK_LIMIT) TRF_B0_SKEW_LIMIT=$(TRF_B0_SKEW_LIMIT) \
	TRF_B0_GATES=$(TRF_B0_GATES) TRF_B0_FLOPS=$(TRF_B0_FLOPS) \
	$(TRF_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/trf/report_b0_room.tcl RUN_LOG_NAME_STEM=b0_room \
	    LOG_DIR=$(abspath $(TRF_REPORT_OUT)) REPORTS_DIR=$(abspath $(TRF_REPORT_OUT)) \
	    > /dev/null 2>&1 || status=$$?; \
	log=$(TRF_REPORT_OUT)/b0_room.log; \
	if ! grep -q '^report_b0_room: \(PASS\|FAIL\)' $$log 2>/dev/null; then \
	    tail -5 $$log 2>/dev/null; \
	    echo "report_b0_room: FAIL, cannot run: no verdict in $$log"; exit 2; \
	fi; \
	sed -n '/^report_b0_room: /,$$p' $$log | grep -v '^\[\(INFO\|WARNING\)\|^make\|^wrote '; \
	if test $$status -eq 0 && grep -q '^report_b0_room: PASS' $$log; then exit 0; fi; \
	if grep -q '^report_b0_room: FAIL, cannot run' $$log; then exit 2; fi; \
	exit 1

# ----------------------------------------------------------------------------
# Bad cases
# ----------------------------------------------------------------------------
# Each case is name:settings:word, with the settings parted by commas. The
# report must end in FAIL with the word in its verdict line. The other
# limits are eased, so that each case fails for its own reason alone.
TRF_B0_EASED = TRF_B0_SLACK_LIMIT=0,TRF_B0_SKEW_LIMIT=100
TRF_B0_CASES = b0_slack:$(TRF_B0_EASED),TRF_B0_SLACK_LIMIT=10000:loop.slack \
               b0_room:$(TRF_B0_EASED),TRF_B0_GATES=100000:free.room \
               b0_skew:$(TRF_B0_EASED),TRF_B0_SKEW_LIMIT=1:skew \
               b0_no_spef:TRF_B0_SPEF=build/signoff/trf/parasitics/none.spef:cannot.run

.PHONY: b0-room-case
b0-room-case:
	@rm -rf $(TRF_REPORT_OUT)/cases && mkdir -p $(TRF_REPORT_OUT)/cases
	@for entry in $(TRF_B0_CASES); do \
	    case=$${entry%%:*}; rest=$${entry#*:}; setting=$${rest%%:*}; word=$${rest#*:}; \
	    folder=$(TRF_REPORT_OUT)/cases/$$case; mkdir -p $$folder; \
	    status=0; \
	    $(MAKE) --no-print-directory b0-room TRF_REPORT_OUT=$$folder $${setting//,/ } \
	        > $$folder/check.log 2>&1 || status=$$?; \
	    verdict=`grep '^report_b0_room: \(PASS\|FAIL\)' $$folder/check.log | tail -1`; \
	    if test $$status -eq 0 || ! echo "$$verdict" | grep -q "^report_b0_room: FAIL, [^(]*$$word"; then \
	        cat $$folder/check.log; \
	        echo "b0-room-case: $$case was not refused for $$word"; exit 1; \
	    fi; \
	    echo "b0-room-case: $$case refused ($$verdict)"; \
	done
