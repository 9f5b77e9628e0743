# ============================================================================
# bench_extra.mk           cases beside the locked bench, by Poppy
# ============================================================================
# tb_extra holds a copy of the bench's top with runs of its own, built
# with the locked bench's files. Its runs are outside the sign-off bench.
EXTRA_OUT     ?= build/extra
EXTRA_RUNS    ?= +test=readers
EXTRA_CASES    = status_order counter_order
EXTRA_SECONDS ?= 600
EXTRA_SWAP     = sed -e 's|[^ ]*tb/trf_tb.sv|tb_extra/trf_tb_extra.sv|' \
                     -e 's|\(+incdir+[^ ]*tb\)\( \|$$\)|\1 +incdir+tb_extra\2|'

# $(1) name, $(2) design file, $(3) sources or empty, $(4) run or empty for
# EXTRA_RUNS
define extra-run
	@args="$$(python3 scripts/workload_seeds.py files $(2) $(if $(3),--sources $(3)) | $(EXTRA_SWAP))"; \
	timeout $(EXTRA_SECONDS) $(POPPY) sim --timescale 1ns/10ps -nospecify --seed 1 --threads 1 $(WORKLOAD_MODELS) $$args \
	    --top trf_tb $(if $(4),+test=$(4),$(EXTRA_RUNS)) > $(EXTRA_OUT)/$(1).log 2>&1 || true
	@if grep -q '^BENCH PASS' $(EXTRA_OUT)/$(1).log; then echo "bench_extra $(1): PASS"; \
	else echo "bench_extra $(1): FAIL, $$(grep -m1 '^BENCH FAIL' $(EXTRA_OUT)/$(1).log \
	    || grep -m1 'rror' $(EXTRA_OUT)/$(1).log || echo 'no verdict')"; fi
endef

# $(1) run
define extra-case-runs
	$(call extra-run,a0_$(1),designs/trf.json,,$(1))
	$(call extra-run,b0_$(1),designs/trf_b0.json,,$(1))

endef

.PHONY: bench-extra bench-extra-mutants bench-extra-order-cases
bench-extra: $(CHECK_CELLS) b0-sources
	@mkdir -p $(EXTRA_OUT)
	$(call extra-run,a0,designs/trf.json,)
	$(call extra-run,b0,designs/trf_b0.json,)
	$(foreach run,$(EXTRA_CASES),$(call extra-case-runs,$(run)))
	@for log in a0 b0 $(foreach run,$(EXTRA_CASES),a0_$(run) b0_$(run)); do \
	    grep -q '^BENCH PASS' $(EXTRA_OUT)/$$log.log || exit 1; \
	done

# ----------------------------------------------------------------------------
# Order cases on earlier register blocks
# ----------------------------------------------------------------------------
# Each rtl.patch brings back a fault of an earlier register block: the
# ERR_STATUS clear acting one cycle early, and LOAD and RESULT rows counted
# one cycle late. The matching run must stop at one of its own checks on a
# copy of A0's RTL with the patch applied.
ORDER_CASES = status_clear_early:status_order load_rows_late:counter_order

# $(1) case, $(2) run
define order-case-run
	@rm -rf $(EXTRA_OUT)/cases/$(1) && mkdir -p $(EXTRA_OUT)/cases/$(1)
	@cp -r rtl model tb $(EXTRA_OUT)/cases/$(1)/
	@patch -s -p1 -d $(EXTRA_OUT)/cases/$(1)/rtl -i $(CURDIR)/tests/cases/$(1)/rtl.patch \
	    || { echo "bench_extra cases/$(1): FAIL, its patch does not apply"; exit 1; }
	$(call extra-run,cases/$(1)/$(2),designs/trf.json,$(EXTRA_OUT)/cases/$(1),$(2))
	@! grep -q '^BENCH PASS' $(EXTRA_OUT)/cases/$(1)/$(2).log \
	    || { echo "bench_extra cases/$(1): FAIL, $(2) passes on it"; exit 1; }
	@grep -q '^BENCH FAIL $(2)' $(EXTRA_OUT)/cases/$(1)/$(2).log \
	    || { echo "bench_extra cases/$(1): FAIL, $(2) stopped for another reason"; exit 1; }
	@echo "bench_extra cases/$(1): PASS, refused by $(2)"

endef

bench-extra-order-cases: $(CHECK_CELLS)
	@mkdir -p $(EXTRA_OUT)/cases
	$(foreach entry,$(ORDER_CASES),$(call order-case-run,$(word 1,$(subst :, ,$(entry))),$(word 2,$(subst :, ,$(entry)))))

# The interlock mutants of scripts/interlock_mutants.py, each on A0's RTL.
# m98 and m106 must fail the runs; m110 is expected to pass, since no port
# shows it (verification plan, section 6).
bench-extra-mutants: $(CHECK_CELLS)
	@mkdir -p $(EXTRA_OUT)
	@python3 scripts/interlock_mutants.py $(EXTRA_OUT)/mutants > /dev/null
	$(call extra-run,m98,designs/trf.json,$(EXTRA_OUT)/mutants/m98)
	$(call extra-run,m106,designs/trf.json,$(EXTRA_OUT)/mutants/m106)
	$(call extra-run,m110,designs/trf.json,$(EXTRA_OUT)/mutants/m110)
	@! grep -q '^BENCH PASS' $(EXTRA_OUT)/m98.log || { echo "bench_extra: m98 not caught"; exit 1; }
	@! grep -q '^BENCH PASS' $(EXTRA_OUT)/m106.log || { echo "bench_extra: m106 not caught"; exit 1; }
	@echo "bench_extra: m98 and m106 caught, m110 $$(grep -q '^BENCH PASS' $(EXTRA_OUT)/m110.log && echo 'not caught, as expected' || echo 'caught')"

# ----------------------------------------------------------------------------
# B0's store priority only with a STORE request
# ----------------------------------------------------------------------------
# Every run of B0's bench with the root tb_extra/trf_b0_priority_check.sv.
# The bad case counts the wait in every cycle, requested or not, and must
# be refused.
PRIORITY_ROOT = tb_extra/trf_b0_priority_check.sv

# $(1) name, $(2) sources
define priority-runs
	@rm -rf $(EXTRA_OUT)/$(1) && mkdir -p $(EXTRA_OUT)/$(1)
	@args="$$(python3 scripts/workload_seeds.py files designs/trf_b0.json --sources $(2))"; \
	python3 scripts/workload_seeds.py plusargs designs/trf_b0.json | cat -n | xargs -P $(WORKLOAD_JOBS) -L 1 sh -c \
	    "$(POPPY) sim --timescale 1ns/10ps -nospecify --seed 1 --threads 1 $(WORKLOAD_MODELS) $$args \
	        $(PRIORITY_ROOT) --top trf_tb --top trf_b0_priority_check \$$1 \$$2 \$$3 \
	        > $(EXTRA_OUT)/$(1)/run_\$$0.log 2>&1 || true"
	@held=0; bad=0; runs=0; for log in $(EXTRA_OUT)/$(1)/run_*.log; do \
	    runs=$$((runs + 1)); \
	    line=$$(grep '^b0_priority:' $$log); \
	    if [ -z "$$line" ] || ! grep -q '^BENCH PASS' $$log; then bad=$$((bad + 1)); fi; \
	    held=$$((held + $$(echo "$$line" | awk '{print $$2 + 0}'))); \
	    bad=$$((bad + $$(echo "$$line" | awk '{print $$8 + 0}'))); \
	done; \
	echo "b0_priority $(1): $$runs runs, $$held cycles with priority, $$bad runs or cycles failing"; \
	test $$bad -eq 0 && test $$held -gt 0
endef

.PHONY: b0-priority-check b0-priority-check-case
b0-priority-check: $(CHECK_CELLS) b0-sources
	$(call priority-runs,priority,$(B0_SOURCES))

b0-priority-check-case: $(CHECK_CELLS) b0-sources
	@rm -rf $(EXTRA_OUT)/priority_case_src && mkdir -p $(EXTRA_OUT)/priority_case_src
	@cp -r $(B0_SOURCES)/rtl $(B0_SOURCES)/model $(B0_SOURCES)/tb $(EXTRA_OUT)/priority_case_src/
	@sed -i 's/^        else if (bank_request\[ST\])$$/        else/' $(EXTRA_OUT)/priority_case_src/rtl/trf_arbiter.v
	@! cmp -s $(B0_SOURCES)/rtl/trf_arbiter.v $(EXTRA_OUT)/priority_case_src/rtl/trf_arbiter.v \
	    || { echo "b0_priority case: FAIL, the count's increment was not found"; exit 1; }
	@if $(MAKE) --no-print-directory b0-priority-runs-case > $(EXTRA_OUT)/priority_case.log 2>&1; then \
	    cat $(EXTRA_OUT)/priority_case.log; echo "b0_priority case: FAIL, a count without requests was not refused"; exit 1; \
	fi
	@grep -q 'without a STORE bank request' $(EXTRA_OUT)/priority_case/run_*.log \
	    || { echo "b0_priority case: FAIL, refused for another reason"; exit 1; }
	@echo "b0_priority case: PASS, a count without requests was refused"

.PHONY: b0-priority-runs-case
b0-priority-runs-case:
	$(call priority-runs,priority_case,$(EXTRA_OUT)/priority_case_src)

# ----------------------------------------------------------------------------
# Survivors of the mutant check
# ----------------------------------------------------------------------------
# scripts/survivor_mutants.py writes a copy of the RTL with each survivor.
# No port shows them, so the reader cases must still pass on every copy.
# The proofs and their bad cases use SymbiYosys.
SURVIVOR_OUT      ?= build/extra_h
SURVIVOR_SECONDS  ?= 1200
SURVIVORS          = in_range rd_corrected init_write occupancy

.PHONY: bench-extra-survivors survivor-ecc-words survivor-proofs survivor-proofs-b0 survivor-proofs-bad
bench-extra-survivors: $(CHECK_CELLS)
	@mkdir -p $(SURVIVOR_OUT)
	@python3 scripts/survivor_mutants.py copies $(SURVIVOR_OUT)/mutants > /dev/null
	$(foreach name,$(SURVIVORS),$(call extra-run-survivor,$(name)))
	@for name in $(SURVIVORS); do grep -q '^BENCH PASS' $(SURVIVOR_OUT)/$$name.log \
	    || { echo "bench_extra: $$name now caught, update the verification plan"; exit 1; }; done

define extra-run-survivor
	$(call extra-run,$(1),designs/trf.json,$(SURVIVOR_OUT)/mutants/$(1))

endef

bench-extra-survivors: EXTRA_OUT = $(SURVIVOR_OUT)

survivor-proofs:
	@mkdir -p $(SURVIVOR_OUT)
	timeout $$(($(SURVIVOR_SECONDS) * 4)) python3 scripts/survivor_mutants.py prove $(SURVIVOR_OUT)/proofs \
	    --seconds $(SURVIVOR_SECONDS)

survivor-proofs-b0: b0-sources
	@mkdir -p $(SURVIVOR_OUT)
	timeout $$(($(SURVIVOR_SECONDS) * 4)) python3 scripts/survivor_mutants.py prove $(SURVIVOR_OUT)/proofs_b0 \
	    --sources $(B0_SOURCES) --seconds $(SURVIVOR_SECONDS)

survivor-proofs-bad:
	@mkdir -p $(SURVIVOR_OUT)
	timeout $$(($(SURVIVOR_SECONDS) * 4)) python3 scripts/survivor_mutants.py prove $(SURVIVOR_OUT)/proofs \
	    --seconds $(SURVIVOR_SECONDS) --bad

# The low half's classes of every word that the write port can store, on
# the design, on the in_range survivor (equal) and on a bad copy (unequal)
ECC_WORDS = trf_bank_ecc_encode.v trf_bank_ecc_check.v trf_bank_ecc_correct.v

# $(1) name, $(2) sources
define ecc-words-run
	@timeout 300 $(POPPY) sim --timescale 1ns/10ps --seed 1 --threads 1 +incdir+$(2)/rtl \
	    $(addprefix $(2)/rtl/,$(ECC_WORDS)) tb_extra/trf_ecc_words.sv --top trf_ecc_words \
	    > $(SURVIVOR_OUT)/ecc_words_$(1).log 2>&1 || true
	@grep '^ecc_words' $(SURVIVOR_OUT)/ecc_words_$(1).log | sed 's/^/$(1): /'
	@grep -q '^BENCH PASS' $(SURVIVOR_OUT)/ecc_words_$(1).log || { echo "ecc_words $(1): FAIL"; exit 1; }
endef

survivor-ecc-words:
	@mkdir -p $(SURVIVOR_OUT)
	@python3 scripts/survivor_mutants.py copies $(SURVIVOR_OUT)/mutants > /dev/null
	$(call ecc-words-run,design,.)
	$(call ecc-words-run,in_range,$(SURVIVOR_OUT)/mutants/in_range)
	$(call ecc-words-run,bad_in_range,$(SURVIVOR_OUT)/mutants/bad_in_range)
	@digest() { grep '^ecc_words: digest' $(SURVIVOR_OUT)/ecc_words_$$1.log; }; \
	test "$$(digest design)" = "$$(digest in_range)" || { echo "ecc_words: in_range changes a class"; exit 1; }; \
	test "$$(digest design)" != "$$(digest bad_in_range)" || { echo "ecc_words: bad case not told apart"; exit 1; }; \
	echo "ecc_words: in_range leaves every class unchanged, the bad case changes them"
