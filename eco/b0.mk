# ============================================================================
# b0.mk                     revision B0 sources, A0 copies with patches
# ============================================================================

B0_ECO     := eco/b0
B0_SOURCES := $(BUILD)/b0/src
B0_TREES   := rtl model tb
B0_PATCHES  = $(wildcard $(addprefix $(B0_ECO)/,rtl.patch model.patch bench.patch))
B0_UNKNOWN  = $(filter-out $(B0_PATCHES),$(wildcard $(B0_ECO)/*.patch))

.PHONY: b0-sources b0-sources-case

# ----------------------------------------------------------------------------
# Copies with every patch present
# ----------------------------------------------------------------------------

b0-sources:
	test -z "$(B0_UNKNOWN)" || { echo "b0-sources: no copied tree for $(B0_UNKNOWN)"; exit 1; }
	rm -rf $(B0_SOURCES)
	mkdir -p $(B0_SOURCES)
	cp -r $(B0_TREES) $(B0_SOURCES)/
	for file in $(abspath $(B0_PATCHES)); do \
	  patch -d $(B0_SOURCES) -p1 -F0 -N --dry-run -i $$file || \
	    { echo "b0-sources: $$file does not apply cleanly"; exit 1; }; \
	  patch -d $(B0_SOURCES) -p1 -F0 -N --no-backup-if-mismatch --quiet -i $$file; \
	done

# ----------------------------------------------------------------------------
# Bad case: a patch with a stale context line
# ----------------------------------------------------------------------------

b0-sources-case:
	rm -rf $(BUILD)/b0/case
	mkdir -p $(BUILD)/b0/case/eco
	sed '0,/^ /s/^ .*/ stale context line/' $(B0_ECO)/model.patch > $(BUILD)/b0/case/eco/model.patch
	if $(MAKE) --no-print-directory b0-sources B0_ECO=$(BUILD)/b0/case/eco B0_SOURCES=$(BUILD)/b0/case/src; then \
	  echo "b0-sources-case: FAIL, a stale patch was applied"; exit 1; \
	fi
	@echo "b0-sources-case: PASS, the stale patch was refused"
