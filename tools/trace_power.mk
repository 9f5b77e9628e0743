# ============================================================================
# trace_power.mk           sign-off power by group with laypnr
# ============================================================================

TRACE_POWER_OUT     ?= build/trace/power
TRACE_POWER_SIGNOFF ?= build/signoff
TRACE_POWER_LEVELS  ?= trf_bank trf trf_b0
TRACE_POWER_THREADS ?= 4
TRACE_POWER_TIMEOUT ?= 1800

TRACE_POWER_LIBERTY = $(FLOW_HOME)/platforms/asap7/lib/NLDM
TRACE_POWER_LEF_DIR = $(FLOW_HOME)/platforms/asap7/lef
TRACE_POWER_PARTITION_LEF ?= build/trf_bank/views/trf_bank.lef
TRACE_POWER_LEFS    = $(addprefix $(TRACE_POWER_LEF_DIR)/, \
    asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef \
    asap7sc7p5t_28_SL_1x_220121a.lef asap7sc7p5t_28_SRAM_1x_220121a.lef \
    fakeram7_64x256.lef fakeram7_64x21.lef)

# ----------------------------------------------------------------------------
# Clock-pin session and groups
# ----------------------------------------------------------------------------
# The tops read the partition's LEF, their own limits and the partition's
# sign-off power.
.PHONY: power-groups
power-groups:
	@mkdir -p $(TRACE_POWER_OUT)
	@status=0; \
	for level in $(TRACE_POWER_LEVELS); do \
	    lefs="$(TRACE_POWER_LEFS)"; limits=signoff/trf_bank.limits.toml; partition=; \
	    if test $$level != trf_bank; then \
	        lefs="$$lefs $(abspath $(TRACE_POWER_PARTITION_LEF))"; limits=signoff/trf.limits.toml; \
	        partition="--partition $(TRACE_POWER_SIGNOFF)/trf_bank"; \
	    fi; \
	    table=$(TRACE_POWER_OUT)/$${level}_clock_pins.tsv; log=$(TRACE_POWER_OUT)/$${level}_clock_pins.log; \
	    rm -f $$table; \
	    TRACE_SIGNOFF=$(abspath $(TRACE_POWER_SIGNOFF))/$$level TRACE_PLATFORM=$(TRACE_POWER_LIBERTY) \
	    TRACE_LEFS="$$lefs" TRACE_OUT=$(abspath $(TRACE_POWER_OUT))/$${level}_clock_pins.tsv \
	        timeout $(TRACE_POWER_TIMEOUT) $(LAYPNR) -no_init -threads $(TRACE_POWER_THREADS) \
	        -exit flow/trace/power_clock_pins.tcl > $$log 2>&1; \
	    if ! grep -q '^power_clock_pins: [0-9]' $$log || ! test -s $$table; then \
	        grep '^power_clock_pins\|^Error\|ERROR' $$log | tail -3; \
	        echo "power_groups: FAIL, cannot run: no clock-pin table for $$level (see $$log)"; \
	        status=2; continue; \
	    fi; \
	    one=0; \
	    python3 scripts/power_groups.py --signoff $(TRACE_POWER_SIGNOFF)/$$level --limits $$limits \
	        --clock-pins $$table $$partition > $(TRACE_POWER_OUT)/$$level.txt || one=$$?; \
	    cat $(TRACE_POWER_OUT)/$$level.txt; echo; \
	    if test $$one -gt $$status; then status=$$one; fi; \
	done; \
	exit $$status
