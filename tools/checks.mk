# ============================================================================
# checks.mk                scan shift and reset checks of both levels
# ============================================================================

FLOW_HOME     ?= /opt/orfs/flow
LAYPNR        ?= /usr/local/bin/laypnr
POPPY         ?= poppy
CHECK_THREADS ?= 4

CHECKS_BUILD  := build/checks
CHECK_RUN     ?= main
CHECK_FOLDER   = $(CHECKS_BUILD)/$(CHECK_RUN)
CHECK_CELLS   := $(CHECKS_BUILD)/cells/asap7_cells.v
CHECK_SRAMS   := $(sort $(wildcard sim/fakeram7_*.v))

SCAN_BANK_LAYOUT ?= build/trf_bank/results/3_place.odb
SCAN_TRF_LAYOUT  ?= build/trf/results/3_place.odb
SCAN_EDIT        ?=

RESET_RTL_DIR    ?= rtl
RESET_BANK_SYNTH ?= build/trf_bank/synth/trf_bank.v
RESET_TRF_SYNTH  ?= build/trf/synth/trf.v

POPPY_SIM = $(POPPY) sim --timescale 1ns/10ps -nospecify --seed 1 --threads $(CHECK_THREADS)

# Cell models of every threshold flavour, a run-time copy outside the project
$(CHECK_CELLS): scripts/scan_shift/kit_models.py
	@python3 scripts/scan_shift/kit_models.py --models $(FLOW_HOME)/platforms/asap7/verilog/stdcell --out $@ > /dev/null

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------
# $(1) level, $(2) layout, $(3) folder, $(4) partition layout linked in
define scan-check
	@rm -rf $(3) && mkdir -p $(3)
	@for layout in $(2) $(4); do \
	    test -f $$layout || { echo "scan_shift $(1): FAIL, cannot run: no layout $$layout"; exit 2; }; \
	done
	@SCAN_ODB=$(2) SCAN_NETLIST=$(3)/netlist.v SCAN_EDIT=$(if $(SCAN_EDIT),$(abspath $(SCAN_EDIT))) \
	    $(LAYPNR) -no_init -exit scripts/scan_shift/write_netlist.tcl > $(3)/netlist.log 2>&1 \
	    || { echo "scan_shift $(1): FAIL, cannot run: no netlist, see $(3)/netlist.log"; exit 2; }
	@if test -n "$(4)"; then \
	    SCAN_ODB=$(4) SCAN_NETLIST=$(3)/trf_bank.v SCAN_EDIT= \
	        $(LAYPNR) -no_init -exit scripts/scan_shift/write_netlist.tcl > $(3)/trf_bank.log 2>&1 \
	        || { echo "scan_shift $(1): FAIL, cannot run: no partition netlist, see $(3)/trf_bank.log"; exit 2; }; \
	fi
	@python3 scripts/scan_shift/scan_chains.py trace --top $(1) --netlist $(3)/netlist.v \
	    $(if $(4),--block $(3)/trf_bank.v) --cells $(CHECK_CELLS) $(addprefix --macros ,$(CHECK_SRAMS)) \
	    --clock clk --clock aclk --out $(3)
	@if test -f $(3)/scan_dut.svh; then \
	    status=0; \
	    $(POPPY_SIM) +incdir+$(3) $(CHECK_CELLS) $(CHECK_SRAMS) $(if $(4),$(3)/trf_bank.v) $(3)/netlist.v \
	        scripts/scan_shift/scan_shift_tb.sv --top scan_shift_tb > $(3)/sim.log 2>&1 || status=$$?; \
	    echo $$status > $(3)/sim.status; \
	fi
	@python3 scripts/scan_shift/scan_chains.py verdict --out $(3) --name $(1)
endef

.PHONY: scan-check-bank scan-check-trf
scan-check-bank: $(CHECK_CELLS)
	$(call scan-check,trf_bank,$(SCAN_BANK_LAYOUT),$(CHECK_FOLDER)/scan_trf_bank,)

scan-check-trf: $(CHECK_CELLS)
	$(call scan-check,trf,$(SCAN_TRF_LAYOUT),$(CHECK_FOLDER)/scan_trf,$(SCAN_BANK_LAYOUT))

# ----------------------------------------------------------------------------
# Four-state reset
# ----------------------------------------------------------------------------
# $(1) name, $(2) level, $(3) folder, $(4) file of the level's module,
# $(5) other files
define reset-check
	@rm -rf $(3) && mkdir -p $(3)
	@for file in $(4) $(5); do \
	    test -f $$file || { echo "reset_check $(1): FAIL, cannot run: no $$file"; exit 2; }; \
	done
	@python3 scripts/reset_check/reset_check.py bench --top $(2) --source $(4) --out $(3)
	@status=0; \
	$(POPPY_SIM) +incdir+$(3) +incdir+$(RESET_RTL_DIR) $(CHECK_CELLS) $(CHECK_SRAMS) $(5) $(4) \
	    scripts/reset_check/reset_check_tb.sv --top reset_check_tb > $(3)/sim.log 2>&1 || status=$$?; \
	echo $$status > $(3)/sim.status
	@python3 scripts/reset_check/reset_check.py verdict --out $(3) --name $(1)
endef

RESET_BANK_RTL = $(filter-out $(RESET_RTL_DIR)/trf_bank.v,$(wildcard $(RESET_RTL_DIR)/trf_bank_*.v)) \
                 $(RESET_RTL_DIR)/trf_sram_64x256.v $(RESET_RTL_DIR)/trf_sram_64x21.v $(RESET_RTL_DIR)/trf_clock_gate.v
RESET_TRF_RTL  = $(filter-out $(RESET_RTL_DIR)/trf.v,$(wildcard $(RESET_RTL_DIR)/*.v))

.PHONY: reset-check-bank-rtl reset-check-bank-synth reset-check-trf-rtl reset-check-trf-synth
reset-check-bank-rtl: $(CHECK_CELLS)
	$(call reset-check,trf_bank_rtl,trf_bank,$(CHECK_FOLDER)/reset_trf_bank_rtl,$(RESET_RTL_DIR)/trf_bank.v,$(RESET_BANK_RTL))

reset-check-bank-synth: $(CHECK_CELLS)
	$(call reset-check,trf_bank_synth,trf_bank,$(CHECK_FOLDER)/reset_trf_bank_synth,$(RESET_BANK_SYNTH),)

reset-check-trf-rtl: $(CHECK_CELLS)
	$(call reset-check,trf_rtl,trf,$(CHECK_FOLDER)/reset_trf_rtl,$(RESET_RTL_DIR)/trf.v,$(RESET_TRF_RTL))

reset-check-trf-synth: $(CHECK_CELLS)
	$(call reset-check,trf_synth,trf,$(CHECK_FOLDER)/reset_trf_synth,$(RESET_TRF_SYNTH),$(RESET_BANK_SYNTH))

# ----------------------------------------------------------------------------
# All checks, each run to its verdict
# ----------------------------------------------------------------------------
CHECK_TARGETS = scan-check-bank scan-check-trf reset-check-bank-rtl reset-check-bank-synth \
                reset-check-trf-rtl reset-check-trf-synth

.PHONY: checks
checks: $(CHECK_CELLS)
	@passed=0; failed=0; \
	for target in $(CHECK_TARGETS); do \
	    if $(MAKE) --no-print-directory $$target; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "checks: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# ----------------------------------------------------------------------------
# Sign-off of every level
# ----------------------------------------------------------------------------
# The partition is built, signed off and written as views before the top,
# B0 is made by its ECO on A0's final top, and B1 by its metal ECO on B0's.
# Every step runs to its verdict, and the target fails if one fails.
SIGNOFF_SCAN_BANK = build/trf_bank/results/6_final.odb
SIGNOFF_SCAN_TRF  = build/trf/results/6_final.odb
SIGNOFF_STEPS = signoff-bank signoff-trf checks-final flat-timing bank-clock-slew trf-clock-slew \
                slvt-share spare-reach floorplan-final pin-order-check signoff-b0 b0-checks signoff-b1 \
                b1-checks workload-seeds

.PHONY: signoff signoff-layouts signoff-bank signoff-trf checks-final slvt-share floorplan-final spare-reach
signoff-layouts:
	$(MAKE) --no-print-directory bank-final bank-views
	$(MAKE) --no-print-directory trf-final
	$(MAKE) --no-print-directory trf-b0-final
	$(MAKE) --no-print-directory trf-b1-final

# SIGNOFF_ARGS=--record renews runs/signoff.csv after a change that moves
# the figures; a plain run compares against it.
SIGNOFF_ARGS ?=

signoff-bank:
	signoff run signoff/trf_bank.toml $(SIGNOFF_ARGS)

signoff-trf:
	signoff run signoff/trf.toml $(SIGNOFF_ARGS)

checks-final:
	$(MAKE) --no-print-directory checks SCAN_BANK_LAYOUT=$(SIGNOFF_SCAN_BANK) SCAN_TRF_LAYOUT=$(SIGNOFF_SCAN_TRF)

# SLVT share of each level, and of all levels with the partition counted
# once for each of its eight instances
slvt-share:
	python3 scripts/slvt_share.py build/trf_bank/results/6_final.def
	python3 scripts/slvt_share.py build/trf/results/6_final.def
	python3 scripts/slvt_share.py build/trf/results/6_final.def $(foreach bank,0 1 2 3 4 5 6 7,build/trf_bank/results/6_final.def)

# Reach from every placed cell to its nearest spare island: the pitch of
# 30 um and 2 um for legalization (design plan, section 9.2)
SPARE_REACH_LIMIT ?= 32
spare-reach:
	python3 scripts/spare_reach.py --limit $(SPARE_REACH_LIMIT) --min-islands 4 build/trf_bank/results/6_final.def
	python3 scripts/spare_reach.py --limit $(SPARE_REACH_LIMIT) --min-islands 4 \
	    --group 'u_control.u_arbiter.*' --group 'u_regs.*' --group 'u_axi.*' build/trf/results/6_final.def

# Utilization, keep-outs, pin sides, layers and the M7 reservation of the
# final layouts
floorplan-final:
	python3 scripts/check_floorplan.py --level trf_bank --config flow/config.mk --def build/trf_bank/results/6_final.def
	python3 scripts/check_top_floorplan.py --config flow/trf/config.mk --bank-lef $(TRF_BANK_LEF) \
	    --def build/trf/results/6_final.def --routed

signoff: signoff-layouts
	@passed=0; failed=0; missed=""; \
	for target in $(SIGNOFF_STEPS); do \
	    if $(MAKE) --no-print-directory $$target; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); missed="$$missed $$target"; fi; \
	done; \
	echo "signoff: $$passed passed, $$failed failed$${missed:+ (}$${missed# }$${missed:+)}"; \
	test $$failed -eq 0

# ----------------------------------------------------------------------------
# Bad cases
# ----------------------------------------------------------------------------
# Each case is target:case:word. The check must give its verdict FAIL (not
# "cannot run"), and the word must stand in its list of problems: a rule
# of the scan check, or the output that the reset check found unknown.
SCAN_CASES  = scan-check-bank:scan_link_cut:cut \
              scan-check-bank:scan_flop_off_chain:unchained \
              scan-check-bank:scan_long_chain:length \
              scan-check-bank:scan_enable_low:shift \
              scan-check-trf:scan_clock_mix:clock \
              scan-check-trf:scan_partition_swap:port \
              scan-check-trf:scan_in_data:data
RESET_CASES = reset-check-bank-rtl:reset_bank_rd_valid:rd_valid \
              reset-check-trf-rtl:reset_axi_bvalid:s_axi_bvalid

.PHONY: check-cases
check-cases: $(CHECK_CELLS)
	@rm -rf $(CHECKS_BUILD)/cases && mkdir -p $(CHECKS_BUILD)/cases
	@for entry in $(SCAN_CASES) $(RESET_CASES); do \
	    target=$${entry%%:*}; rest=$${entry#*:}; case=$${rest%%:*}; word=$${rest#*:}; \
	    folder=$(CHECKS_BUILD)/cases/$$case; mkdir -p $$folder; \
	    if test -f tests/cases/$$case/rtl.patch; then \
	        cp -r $(RESET_RTL_DIR) $$folder/rtl; \
	        patch -s -p1 -d $$folder/rtl -i $(CURDIR)/tests/cases/$$case/rtl.patch \
	            || { echo "check-cases: $$case does not apply"; exit 1; }; \
	        settings="RESET_RTL_DIR=$$folder/rtl"; pattern="^  \[unknown\] $$word is"; \
	    else \
	        test -f tests/cases/$$case/edit.tcl || { echo "check-cases: $$case has no edit"; exit 1; }; \
	        settings="SCAN_EDIT=tests/cases/$$case/edit.tcl"; pattern="^  \[$$word\]"; \
	    fi; \
	    status=0; \
	    $(MAKE) --no-print-directory $$target CHECK_RUN=cases/$$case $$settings > $$folder/check.log 2>&1 || status=$$?; \
	    verdict=`grep -E '^(scan_shift|reset_check) [a-z_]+: (PASS|FAIL)' $$folder/check.log | tail -1`; \
	    if test $$status -eq 0 || ! echo "$$verdict" | grep -q ': FAIL, [0-9]' \
	            || ! grep -q "$$pattern" $$folder/check.log; then \
	        cat $$folder/check.log; \
	        echo "check-cases: $$case was not refused for $$word"; exit 1; \
	    fi; \
	    echo "check-cases: $$case refused for $$word ($$verdict)"; \
	done
