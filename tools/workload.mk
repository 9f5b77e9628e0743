# ============================================================================
# workload.mk              dot-product workload over seeds, by Poppy
# ============================================================================
# The bench's workload run at seeds WORKLOAD_FIRST to WORKLOAD_SEEDS (1 to
# 30) on the RTL of A0, B0 and B1, each against its own model, judged by the
# mean figure (design plan, section 7). Seed 1 is the run of the sign-off
# bench check.

WORKLOAD_FIRST   ?= 1
WORKLOAD_SEEDS   ?= 30
WORKLOAD_TARGET  ?= 3.4
WORKLOAD_JOBS    ?= 4
WORKLOAD_OUT     ?= build/workload
WORKLOAD_MODELS   = $(CHECK_CELLS) $(sort $(wildcard sim/fakeram7_*.v))

# $(1) name, $(2) design file
define workload-seeds
	@rm -rf $(WORKLOAD_OUT)/$(1) && mkdir -p $(WORKLOAD_OUT)/$(1)
	@args="$$(python3 scripts/workload_seeds.py files $(2))"; \
	seq $(WORKLOAD_FIRST) $(WORKLOAD_SEEDS) | xargs -P $(WORKLOAD_JOBS) -I{} sh -c \
	    "$(POPPY) sim --timescale 1ns/10ps -nospecify --seed 1 --threads 1 $(WORKLOAD_MODELS) $$args \
	        --top trf_tb +test=workload +seed={} > $(WORKLOAD_OUT)/$(1)/workload_{}.log 2>&1 || true"
	@python3 scripts/workload_seeds.py verdict --name $(1) --target $(WORKLOAD_TARGET) \
	    $$(seq -f '$(WORKLOAD_OUT)/$(1)/workload_%g.log' $(WORKLOAD_FIRST) $(WORKLOAD_SEEDS)) | tee $(WORKLOAD_OUT)/$(1).txt
endef

.PHONY: workload-seeds workload-seeds-a0 workload-seeds-b0 workload-seeds-b1
workload-seeds-a0: $(CHECK_CELLS)
	$(call workload-seeds,a0,designs/trf.json)

workload-seeds-b0: $(CHECK_CELLS) b0-sources
	$(call workload-seeds,b0,designs/trf_b0.json)

workload-seeds-b1: $(CHECK_CELLS) b1-sources
	$(call workload-seeds,b1,designs/trf_b1.json)

# Every revision runs to its verdict.
workload-seeds:
	@status=0; \
	for name in a0 b0 b1; do \
	    $(MAKE) --no-print-directory workload-seeds-$$name > /dev/null 2>&1 || status=1; \
	    tail -1 $(WORKLOAD_OUT)/$$name.txt 2>/dev/null || echo "workload_seeds $$name: FAIL, cannot run"; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Lost cycles by cause
# ----------------------------------------------------------------------------
# The trace root reads the design's control signals in every cycle of the
# workload run, and the script counts each stream's window cycles by cause.
WORKLOAD_TRACE_DESIGN ?= designs/trf.json
WORKLOAD_TRACE_ROOT    = perf/trf_workload_trace.sv

.PHONY: workload-trace
workload-trace: $(CHECK_CELLS)
	@rm -rf $(WORKLOAD_OUT)/trace && mkdir -p $(WORKLOAD_OUT)/trace
	@args="$$(python3 scripts/workload_seeds.py files $(WORKLOAD_TRACE_DESIGN))"; \
	seq $(WORKLOAD_FIRST) $(WORKLOAD_SEEDS) | xargs -P $(WORKLOAD_JOBS) -I{} sh -c \
	    "$(POPPY) sim --timescale 1ns/10ps -nospecify --seed 1 --threads 1 $(WORKLOAD_MODELS) $$args \
	        $(WORKLOAD_TRACE_ROOT) --top trf_tb --top trf_workload_trace +test=workload +seed={} \
	        +trace_file=$(WORKLOAD_OUT)/trace/trace_{}.txt > $(WORKLOAD_OUT)/trace/workload_{}.log 2>&1 || true"
	@python3 scripts/workload_trace.py --table $(WORKLOAD_OUT)/trace.txt \
	    $$(for seed in $$(seq $(WORKLOAD_FIRST) $(WORKLOAD_SEEDS)); do \
	        echo $(WORKLOAD_OUT)/trace/workload_$$seed.log:$(WORKLOAD_OUT)/trace/trace_$$seed.txt; done) \
	    > $(WORKLOAD_OUT)/trace.log || { cat $(WORKLOAD_OUT)/trace.log; exit 2; }
	@sed -n '1,3p' $(WORKLOAD_OUT)/trace.txt

# ----------------------------------------------------------------------------
# Bound with every bank request granted at once
# ----------------------------------------------------------------------------
# The reference model stands behind the design's ports, so the bench's
# sources, sinks and ops are those of the design's run. Without the define
# it must give the design's own figures, seed for seed.
WORKLOAD_MODEL_FILES = +incdir+rtl +incdir+tb model/trf_model.sv perf/trf_model_top.sv tb/trf_tb.sv

# $(1) name, $(2) defines
define workload-model
	@rm -rf $(WORKLOAD_OUT)/$(1) && mkdir -p $(WORKLOAD_OUT)/$(1)
	@seq $(WORKLOAD_FIRST) $(WORKLOAD_SEEDS) | xargs -P $(WORKLOAD_JOBS) -I{} sh -c \
	    "$(POPPY) sim --timescale 1ns/10ps --seed 1 --threads 1 $(2) $(WORKLOAD_MODEL_FILES) \
	        --top trf_tb +test=workload +seed={} > $(WORKLOAD_OUT)/$(1)/workload_{}.log 2>&1 || true"
	@status=0; python3 scripts/workload_seeds.py verdict --name $(1) --target $(WORKLOAD_TARGET) \
	    $$(seq -f '$(WORKLOAD_OUT)/$(1)/workload_%g.log' $(WORKLOAD_FIRST) $(WORKLOAD_SEEDS)) > $(WORKLOAD_OUT)/$(1).txt || status=$$?; \
	tail -1 $(WORKLOAD_OUT)/$(1).txt; test $$status -le 1
endef

.PHONY: workload-bound workload-model-same
workload-bound:
	$(call workload-model,bound,+define+TRF_MODEL_FREE_BANKS)

workload-model-same:
	@$(MAKE) --no-print-directory workload-seeds-a0 > /dev/null 2>&1 || true
	$(call workload-model,model_same,$(WORKLOAD_SAME_DEFINES))
	@if diff <(sed 's/^workload_seeds [a-z0-9_]*: //' $(WORKLOAD_OUT)/a0.txt | grep '^seed') \
	         <(sed 's/^workload_seeds [a-z0-9_]*: //' $(WORKLOAD_OUT)/model_same.txt | grep '^seed'); then \
	    echo "workload_model_same: PASS, the model behind the ports gives the design's figure on every seed"; \
	else \
	    echo "workload_model_same: FAIL, the model behind the ports differs from the design"; exit 1; \
	fi

# ----------------------------------------------------------------------------
# Attempts: A0 and B0 copies with an attempt's patches
# ----------------------------------------------------------------------------
# perf/NAME holds rtl.patch and model.patch against A0, and b0_rtl.patch
# where B0's own RTL patch must be rebased onto them. Each revision runs the
# workload over seeds and every run of its bench.
ATTEMPT     ?= none
ATTEMPT_OUT  = $(WORKLOAD_OUT)/attempt_$(ATTEMPT)

# $(1) folder, $(2) patches
define attempt-copy
	@rm -rf $(1) && mkdir -p $(1)
	@cp -r rtl model tb $(1)/
	@for file in $(2); do \
	    patch -d $(1) -p1 -F0 -N --quiet --no-backup-if-mismatch -i $(CURDIR)/$$file \
	        || { echo "workload_attempt $(ATTEMPT): FAIL, cannot run: $$file does not apply"; exit 2; }; \
	done
endef

# $(1) name, $(2) design file, $(3) sources
define attempt-run
	@args="$$(python3 scripts/workload_seeds.py files $(2) --sources $(3))"; \
	seq $(WORKLOAD_FIRST) $(WORKLOAD_SEEDS) | xargs -P $(WORKLOAD_JOBS) -I{} sh -c \
	    "$(POPPY) sim --timescale 1ns/10ps -nospecify --seed 1 --threads 1 $(WORKLOAD_MODELS) $$args \
	        --top trf_tb +test=workload +seed={} > $(ATTEMPT_OUT)/$(1)_workload_{}.log 2>&1 || true"; \
	python3 scripts/workload_seeds.py plusargs $(2) | cat -n | xargs -P $(WORKLOAD_JOBS) -L 1 sh -c \
	    "$(POPPY) sim --timescale 1ns/10ps -nospecify --seed 1 --threads 1 $(WORKLOAD_MODELS) $$args \
	        --top trf_tb \$$1 \$$2 \$$3 > $(ATTEMPT_OUT)/$(1)_bench_\$$0.log 2>&1 || true"
	@python3 scripts/workload_seeds.py verdict --name $(ATTEMPT)_$(1) --target $(WORKLOAD_TARGET) \
	    $$(seq -f '$(ATTEMPT_OUT)/$(1)_workload_%g.log' $(WORKLOAD_FIRST) $(WORKLOAD_SEEDS)) > $(ATTEMPT_OUT)/$(1).txt || true
	@tail -1 $(ATTEMPT_OUT)/$(1).txt
	@python3 scripts/workload_seeds.py plusargs $(2) | cat -n | while read number words; do \
	    log=$(ATTEMPT_OUT)/$(1)_bench_$$number.log; \
	    if grep -q '^BENCH PASS' $$log; then echo "bench $(1) $$words: PASS"; \
	    else echo "bench $(1) $$words: FAIL, $$(grep -m1 'BENCH FAIL\|rror' $$log || echo 'no verdict')"; fi; \
	done | tee $(ATTEMPT_OUT)/$(1)_bench.txt
endef

.PHONY: workload-attempt
workload-attempt: $(CHECK_CELLS)
	@test -f perf/$(ATTEMPT)/rtl.patch || { echo "workload_attempt: FAIL, cannot run: no perf/$(ATTEMPT)/rtl.patch"; exit 2; }
	$(call attempt-copy,$(ATTEMPT_OUT)/a0,$(wildcard perf/$(ATTEMPT)/rtl.patch perf/$(ATTEMPT)/model.patch))
	$(call attempt-copy,$(ATTEMPT_OUT)/b0,$(wildcard perf/$(ATTEMPT)/rtl.patch perf/$(ATTEMPT)/model.patch) \
	    $(firstword $(wildcard perf/$(ATTEMPT)/b0_rtl.patch) eco/b0/rtl.patch) eco/b0/model.patch eco/b0/bench.patch)
	$(call attempt-run,a0,designs/trf.json,$(ATTEMPT_OUT)/a0)
	$(call attempt-run,b0,designs/trf_b0.json,$(ATTEMPT_OUT)/b0)
