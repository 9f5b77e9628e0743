# ============================================================================
# trace_ports.mk           port-input setup in the flow's and sign-off's view
# ============================================================================
# The flow's views run in laypnr on the final database: as the final report
# loads it, and with the source SDC read again on its parasitics, at both
# corners and at SS alone. Sign-off's views run in openroad on the final DEF
# at SS alone, as sign-off does, with its written constraints and with the
# source SDC. port-extract gives a rebuilt layout sign-off's SS extraction,
# so that port-trace-fresh can time it without a sign-off run.

PORT_LAYPNR       ?= /usr/local/bin/laypnr
PORT_OPENROAD     ?= openroad
PORT_THREADS      ?= 4
PORT_TIMEOUT      ?= 1200
PORT_PLATFORM     ?= /opt/orfs/flow/platforms/asap7
PORT_RESULTS      ?= build/trf/results
PORT_BANK_VIEWS   ?= build/trf_bank/views
PORT_SIGNOFF      ?= build/signoff/trf
PORT_SIGNOFF_SPEF ?= $(PORT_SIGNOFF)/parasitics/SS.spef
PORT_TRACE_DIR    ?= build/trace/ports
PORT_LABEL        ?= trf
PORT_REFERENCES   ?= u_st_return.g_entry[5].entry_word[145]$$_DFF_P_/CLK \
                     u_st_return.g_entry[4].entry_word[77]$$_DFF_P_/CLK

PORT_NLDM   = $(PORT_PLATFORM)/lib/NLDM
PORT_OUT    = $(PORT_TRACE_DIR)/$(PORT_LABEL)
PORT_COMMON = PORT_PLATFORM=$(PORT_PLATFORM) PORT_ODB=$(PORT_RESULTS)/6_final.odb \
    PORT_DEF=$(PORT_RESULTS)/6_final.def PORT_BANK_LEF=$(PORT_BANK_VIEWS)/trf_bank.lef \
    PORT_BANK_SLOW=$(PORT_BANK_VIEWS)/trf_bank_SS.lib PORT_BANK_FAST=$(PORT_BANK_VIEWS)/trf_bank_FF.lib \
    PORT_REFERENCES='$(PORT_REFERENCES)'
PORT_SIGNOFF_LIBS = PORT_SEQ_DIR=$(PORT_SIGNOFF)/liberty$(PORT_NLDM) \
    PORT_EXTRA_LIBS="$(PORT_NLDM)/fakeram7_64x256.lib $(PORT_NLDM)/fakeram7_64x21.lib"

# $(1) view, $(2) tool and its options, $(3) script, $(4) settings
define port-session
	@mkdir -p $(PORT_OUT)/$(1)
	$(PORT_COMMON) PORT_OUT=$(PORT_OUT)/$(1) $(4) timeout $(PORT_TIMEOUT) \
	    $(2) -exit flow/trace/$(3) > $(PORT_OUT)/$(1)/session.log 2>&1 \
	    || { tail -5 $(PORT_OUT)/$(1)/session.log; exit 1; }
	@test -s $(PORT_OUT)/$(1)/paths.rpt || { echo "port-trace: FAIL, no paths in $(PORT_OUT)/$(1)"; exit 1; }
endef

PORT_FLOW_TOOL    = $(PORT_LAYPNR) -no_init -threads $(PORT_THREADS)
PORT_SIGNOFF_TOOL = $(PORT_OPENROAD) -no_splash -no_init -threads 1

.PHONY: port-trace port-trace-flow port-trace-fresh port-trace-cross port-extract
port-trace-flow:
	$(call port-session,flow,$(PORT_FLOW_TOOL),port_flow_view.tcl,PORT_SDC=$(PORT_RESULTS)/6_final.sdc \
	    PORT_SPEF=$(PORT_RESULTS)/6_final.spef)
	$(call port-session,flow_again,$(PORT_FLOW_TOOL),port_flow_view.tcl,PORT_SDC=$(PORT_RESULTS)/6_final.sdc \
	    PORT_SPEF=$(PORT_RESULTS)/6_final.spef PORT_SDC_AGAIN=constraints/trf.sdc)
	$(call port-session,single,$(PORT_FLOW_TOOL),port_signoff_view.tcl,$(PORT_SIGNOFF_LIBS) PORT_DEF= \
	    PORT_SDC=constraints/trf.sdc PORT_SPEF=$(PORT_RESULTS)/6_final.spef)

port-extract:
	@mkdir -p $(PORT_OUT)
	$(PORT_COMMON) PORT_SPEF_OUT=$(PORT_OUT)/SS.spef timeout $(PORT_TIMEOUT) \
	    $(PORT_OPENROAD) -no_splash -no_init -threads 2 -exit flow/trace/port_extract.tcl \
	    > $(PORT_OUT)/extract.log 2>&1 || { tail -5 $(PORT_OUT)/extract.log; exit 1; }

port-trace-fresh:
	@test -f $(PORT_SIGNOFF_SPEF) || { echo "port-trace: FAIL, no $(PORT_SIGNOFF_SPEF)"; exit 1; }
	$(call port-session,signoff_fresh,$(PORT_SIGNOFF_TOOL),port_signoff_view.tcl,$(PORT_SIGNOFF_LIBS) \
	    PORT_SDC=constraints/trf.sdc PORT_SPEF=$(PORT_SIGNOFF_SPEF))

# Sign-off's timer on the flow's extraction, with the source SDC. Against
# signoff_fresh it gives the share of the extraction alone, and against
# single that of the timer.
port-trace-cross:
	$(call port-session,signoff_flow_spef,$(PORT_SIGNOFF_TOOL),port_signoff_view.tcl,$(PORT_SIGNOFF_LIBS) \
	    PORT_SDC=constraints/trf.sdc PORT_SPEF=$(PORT_RESULTS)/6_final.spef)
	python3 scripts/port_compare.py $(PORT_OUT)/signoff_flow_spef $(PORT_OUT)/signoff_fresh \
	    --names flow_spef fresh > $(PORT_OUT)/extraction.txt
	python3 scripts/port_compare.py $(PORT_OUT)/single $(PORT_OUT)/signoff_flow_spef \
	    --names single flow_spef > $(PORT_OUT)/timer.txt
	@head -26 $(PORT_OUT)/extraction.txt

port-trace: port-trace-flow port-trace-fresh
	$(call port-session,signoff,$(PORT_SIGNOFF_TOOL),port_signoff_view.tcl,$(PORT_SIGNOFF_LIBS) \
	    PORT_SDC=$(PORT_SIGNOFF)/timing/func/SS/effective.sdc PORT_SPEF=$(PORT_SIGNOFF_SPEF))
	python3 scripts/port_compare.py $(PORT_OUT)/flow $(PORT_OUT)/signoff --names flow signoff \
	    --spef $(PORT_RESULTS)/6_final.spef $(PORT_SIGNOFF_SPEF) > $(PORT_OUT)/flow_signoff.txt
	python3 scripts/port_compare.py $(PORT_OUT)/flow_again $(PORT_OUT)/signoff --names flow_again signoff \
	    > $(PORT_OUT)/flow_again_signoff.txt
	python3 scripts/port_compare.py $(PORT_OUT)/signoff_fresh $(PORT_OUT)/signoff --names fresh signoff \
	    > $(PORT_OUT)/fresh_signoff.txt
	@head -26 $(PORT_OUT)/flow_signoff.txt
