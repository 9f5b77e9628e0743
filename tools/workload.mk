# ============================================================================
# workload.mk              dot-product workload over seeds, by Poppy
# ============================================================================
# The bench's workload run at seeds 1 to WORKLOAD_SEEDS on the RTL of A0 and
# of B0, each against its own model, judged by the mean figure (design
# plan, section 7). Seed 1 is the run of the sign-off bench check.

WORKLOAD_SEEDS   ?= 30
WORKLOAD_TARGET  ?= 3.4
WORKLOAD_JOBS    ?= 4
WORKLOAD_OUT     ?= build/workload
WORKLOAD_MODELS   = $(CHECK_CELLS) $(sort $(wildcard sim/fakeram7_*.v))

# $(1) name, $(2) design file
define workload-seeds
	@rm -rf $(WORKLOAD_OUT)/$(1) && mkdir -p $(WORKLOAD_OUT)/$(1)
	@args="$$(python3 scripts/workload_seeds.py files $(2))"; \
	seq 1 $(WORKLOAD_SEEDS) | xargs -P $(WORKLOAD_JOBS) -I{} sh -c \
	    "$(POPPY) sim --timescale 1ns/10ps -nospecify --seed 1 --threads 1 $(WORKLOAD_MODELS) $$args \
	        --top trf_tb +test=workload +seed={} > $(WORKLOAD_OUT)/$(1)/workload_{}.log 2>&1 || true"
	@python3 scripts/workload_seeds.py verdict --name $(1) --target $(WORKLOAD_TARGET) \
	    $$(seq -f '$(WORKLOAD_OUT)/$(1)/workload_%g.log' 1 $(WORKLOAD_SEEDS)) | tee $(WORKLOAD_OUT)/$(1).txt
endef

.PHONY: workload-seeds workload-seeds-a0 workload-seeds-b0
workload-seeds-a0: $(CHECK_CELLS)
	$(call workload-seeds,a0,designs/trf.json)

workload-seeds-b0: $(CHECK_CELLS) b0-sources
	$(call workload-seeds,b0,designs/trf_b0.json)

# Both revisions run to their verdicts.
workload-seeds:
	@status=0; \
	for name in a0 b0; do \
	    $(MAKE) --no-print-directory workload-seeds-$$name > /dev/null 2>&1 || status=1; \
	    tail -1 $(WORKLOAD_OUT)/$$name.txt 2>/dev/null || echo "workload_seeds $$name: FAIL, cannot run"; \
	done; \
	exit $$status
