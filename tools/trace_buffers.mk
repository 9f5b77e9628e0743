# ============================================================================
# trace_buffers.mk         repair and hold buffers by net group
# ============================================================================

TRACE_BUFFERS   ?= build/trace/buffers
TRACE_THREADS   ?= 4
TRACE_TIMEOUT   ?= 3600
TRACE_SIGNOFF   ?= build/signoff/trf
TRACE_NLDM      := $(FLOW_HOME)/platforms/asap7/lib/NLDM
TRACE_LEF       := $(FLOW_HOME)/platforms/asap7/lef

TRACE_LEFS      ?= $(TRACE_LEF)/asap7sc7p5t_*.lef $(TRACE_LEF)/fakeram7_*.lef $(TRF_BANK_LEF)
TRACE_BANK_SPEF ?= slow $(abspath $(BANK_RESULTS)/views_SS.spef) fast $(abspath $(BANK_RESULTS)/views_FF.spef)
TRACE_TOP_SPEF  ?= slow $(abspath $(TRF_RESULTS)/6_final.spef) fast $(abspath $(TRF_RESULTS)/6_final.spef)

# The sign-off reads its own copies of the sequential libraries, so these
# are taken from its results.
TRACE_FF_LIBS = $(foreach vt,RVT LVT SLVT, \
                    $(TRACE_NLDM)/asap7sc7p5t_AO_$(vt)_FF_nldm_211120.lib.gz \
                    $(TRACE_NLDM)/asap7sc7p5t_INVBUF_$(vt)_FF_nldm_220122.lib.gz \
                    $(TRACE_NLDM)/asap7sc7p5t_OA_$(vt)_FF_nldm_211120.lib.gz \
                    $(abspath $(TRACE_SIGNOFF))/liberty$(TRACE_NLDM)/asap7sc7p5t_SEQ_$(vt)_FF_nldm_220123.lib \
                    $(TRACE_NLDM)/asap7sc7p5t_SIMPLE_$(vt)_FF_nldm_211120.lib.gz) \
                $(TRACE_NLDM)/fakeram7_64x256.lib $(TRACE_NLDM)/fakeram7_64x21.lib \
                $(abspath $(TRF_BANK_FAST_LIB))
TRACE_DEF_LEFS = $(TRACE_LEF)/asap7_tech_1x_201209.lef $(TRACE_LEF)/asap7sc7p5t_28_R_1x_220121a.lef \
                 $(TRACE_LEF)/asap7sc7p5t_28_L_1x_220121a.lef $(TRACE_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef \
                 $(abspath $(TRF_BANK_LEF))

# Logs and objects of every run stay under TRACE_BUFFERS, so nothing is
# written to the layouts' builds.
TRACE_DIRS = LOG_DIR=$(abspath $(TRACE_BUFFERS)) REPORTS_DIR=$(abspath $(TRACE_BUFFERS)) \
             OBJECTS_DIR=$(abspath $(TRACE_BUFFERS))/objects NUM_CORES=$(TRACE_THREADS)

# ----------------------------------------------------------------------------
# Buffers by net group, wires and repeater spacing
# ----------------------------------------------------------------------------
.PHONY: buffer-trace
buffer-trace:
	@mkdir -p $(TRACE_BUFFERS)
	@python3 scripts/buffer_trees.py \
	    --def top:6_final:$(TRF_RESULTS)/6_final.def --def top:3_place:$(TRF_RESULTS)/3_place.def \
	    --def partition:6_final:$(BANK_RESULTS)/6_final.def --def partition:3_place:$(BANK_RESULTS)/3_place.def \
	    $(foreach stage,4_cts 5_1_grt,--hold-stage top:$(stage):$(TRF_RESULTS)/$(stage).def \
	        --hold-stage partition:$(stage):$(BANK_RESULTS)/$(stage).def) \
	    $(foreach lef,$(TRACE_LEFS),--lef '$(lef)') --out $(TRACE_BUFFERS) > $(TRACE_BUFFERS)/buffer_trees.txt \
	    || { cat $(TRACE_BUFFERS)/buffer_trees.txt; exit 2; }
	@cat $(TRACE_BUFFERS)/buffer_trees.txt
	@python3 scripts/buffer_spacing.py --trees $(TRACE_BUFFERS)/buffer_trees.json \
	    --rc $(FLOW_HOME)/platforms/asap7/setRC.tcl \
	    --liberty '$(TRACE_NLDM)/asap7sc7p5t_INVBUF_*_SS_*.lib*' > $(TRACE_BUFFERS)/buffer_spacing.txt \
	    || { cat $(TRACE_BUFFERS)/buffer_spacing.txt; exit 2; }
	@cat $(TRACE_BUFFERS)/buffer_spacing.txt

# ----------------------------------------------------------------------------
# Hold endpoints and the partition pins at FF
# ----------------------------------------------------------------------------
.PHONY: hold-trace
hold-trace:
	@test -f $(TRACE_BUFFERS)/buffer_trees.json \
	    || { echo "hold-trace: FAIL, cannot run: no endpoint lists, run buffer-trace first"; exit 2; }
	@TRACE_STAGE=6_final TRACE_SPEF="$(TRACE_BANK_SPEF)" \
	TRACE_ENDPOINTS=$(abspath $(TRACE_BUFFERS))/partition_6_final_hold_endpoints.tsv \
	TRACE_OUT=$(abspath $(TRACE_BUFFERS))/partition_hold_paths.tsv \
	timeout $(TRACE_TIMEOUT) $(BANK_ORFS) $(TRACE_DIRS) run RUN_SCRIPT=$(CURDIR)/flow/trace/hold_endpoints.tcl \
	    RUN_LOG_NAME_STEM=hold_partition > /dev/null \
	    || { tail -5 $(TRACE_BUFFERS)/hold_partition.log; echo "hold-trace: FAIL, partition run"; exit 2; }
	@TRACE_STAGE=6_final TRACE_SPEF="$(TRACE_TOP_SPEF)" \
	TRACE_ENDPOINTS=$(abspath $(TRACE_BUFFERS))/top_6_final_hold_endpoints.tsv \
	TRACE_OUT=$(abspath $(TRACE_BUFFERS))/top_hold_paths.tsv \
	timeout $(TRACE_TIMEOUT) $(TRF_ORFS) $(TRACE_DIRS) run RUN_SCRIPT=$(CURDIR)/flow/trace/hold_endpoints.tcl \
	    RUN_LOG_NAME_STEM=hold_top > /dev/null \
	    || { tail -5 $(TRACE_BUFFERS)/hold_top.log; echo "hold-trace: FAIL, top run"; exit 2; }
	@TRACE_LIBS="$(TRACE_FF_LIBS)" TRACE_LEFS="$(TRACE_DEF_LEFS)" \
	TRACE_DEF=$(abspath $(TRACE_SIGNOFF))/layout/final.def \
	TRACE_SDC=$(abspath $(TRACE_SIGNOFF))/timing/func/FF/effective.sdc \
	TRACE_FF_SPEF=$(abspath $(TRACE_SIGNOFF))/parasitics/FF.spef \
	TRACE_OUT=$(abspath $(TRACE_BUFFERS))/partition_pins_FF.tsv \
	timeout $(TRACE_TIMEOUT) $(LAYPNR) -no_init -threads $(TRACE_THREADS) -exit flow/trace/hold_partition_pins.tcl \
	    > $(TRACE_BUFFERS)/hold_partition_pins.log 2>&1 \
	    || { tail -5 $(TRACE_BUFFERS)/hold_partition_pins.log; echo "hold-trace: FAIL, sign-off pins run"; exit 2; }
	@python3 scripts/buffer_hold_summary.py --out $(TRACE_BUFFERS) > $(TRACE_BUFFERS)/hold_trace.txt \
	    || { cat $(TRACE_BUFFERS)/hold_trace.txt; exit 2; }
	@cat $(TRACE_BUFFERS)/hold_trace.txt
