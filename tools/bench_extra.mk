# ============================================================================
# bench_extra.mk           cases beside the locked bench, by Poppy
# ============================================================================
# tb_extra holds a copy of the bench's top with runs of its own, built
# with the locked bench's files. Its runs are outside the sign-off bench.
EXTRA_OUT   ?= build/extra
EXTRA_RUNS  ?= +test=readers
EXTRA_SWAP   = sed -e 's|[^ ]*tb/trf_tb.sv|tb_extra/trf_tb_extra.sv|' \
                   -e 's|\(+incdir+[^ ]*tb\)\( \|$$\)|\1 +incdir+tb_extra\2|'

# $(1) name, $(2) design file, $(3) sources or empty
define extra-run
	@args="$$(python3 scripts/workload_seeds.py files $(2) $(if $(3),--sources $(3)) | $(EXTRA_SWAP))"; \
	$(POPPY) sim --timescale 1ns/10ps -nospecify --seed 1 --threads 1 $(WORKLOAD_MODELS) $$args \
	    --top trf_tb $(EXTRA_RUNS) > $(EXTRA_OUT)/$(1).log 2>&1 || true
	@if grep -q '^BENCH PASS' $(EXTRA_OUT)/$(1).log; then echo "bench_extra $(1): PASS"; \
	else echo "bench_extra $(1): FAIL, $$(grep -m1 'BENCH FAIL\|rror' $(EXTRA_OUT)/$(1).log || echo 'no verdict')"; fi
endef

.PHONY: bench-extra bench-extra-mutants
bench-extra: $(CHECK_CELLS) b0-sources
	@mkdir -p $(EXTRA_OUT)
	$(call extra-run,a0,designs/trf.json,)
	$(call extra-run,b0,designs/trf_b0.json,)
	@grep -q '^BENCH PASS' $(EXTRA_OUT)/a0.log && grep -q '^BENCH PASS' $(EXTRA_OUT)/b0.log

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
