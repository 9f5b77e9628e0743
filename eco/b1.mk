# ============================================================================
# b1.mk                     revision B1 sources, B0 copies with patches
# ============================================================================

B1_ECO     := eco/b1
B1_SOURCES := $(BUILD)/b1/src
B1_TREES   := rtl model tb
B1_BASE    := $(addprefix eco/b0/,rtl.patch model.patch bench.patch)
B1_PATCHES  = $(wildcard $(addprefix $(B1_ECO)/,rtl.patch model.patch bench.patch))
B1_UNKNOWN  = $(filter-out $(B1_PATCHES),$(wildcard $(B1_ECO)/*.patch))

.PHONY: b1-sources b1-sources-case

# ----------------------------------------------------------------------------
# Copies with B0's patches, then every B1 patch present
# ----------------------------------------------------------------------------

b1-sources:
	test -z "$(B1_UNKNOWN)" || { echo "b1-sources: no copied tree for $(B1_UNKNOWN)"; exit 1; }
	rm -rf $(B1_SOURCES)
	mkdir -p $(B1_SOURCES)
	cp -r $(B1_TREES) $(B1_SOURCES)/
	for file in $(abspath $(B1_BASE) $(B1_PATCHES)); do \
	  patch -d $(B1_SOURCES) -p1 -F0 -N --dry-run -i $$file || \
	    { echo "b1-sources: $$file does not apply cleanly"; exit 1; }; \
	  patch -d $(B1_SOURCES) -p1 -F0 -N --no-backup-if-mismatch --quiet -i $$file; \
	done

# ----------------------------------------------------------------------------
# Bad cases: a stale context line and an unknown patch name
# ----------------------------------------------------------------------------

B1_CASE := $(BUILD)/b1/case

b1-sources-case:
	rm -rf $(B1_CASE)
	mkdir -p $(B1_CASE)/stale $(B1_CASE)/unknown
	sed '0,/^ /s/^ .*/ stale context line/' $(B1_ECO)/rtl.patch > $(B1_CASE)/stale/rtl.patch
	if $(MAKE) --no-print-directory b1-sources B1_ECO=$(B1_CASE)/stale B1_SOURCES=$(B1_CASE)/src; then \
	  echo "b1-sources-case: FAIL, a stale patch was applied"; exit 1; \
	fi
	cp $(B1_ECO)/rtl.patch $(B1_CASE)/unknown/rtl.patch
	cp $(B1_ECO)/rtl.patch $(B1_CASE)/unknown/regs.patch
	if $(MAKE) --no-print-directory b1-sources B1_ECO=$(B1_CASE)/unknown B1_SOURCES=$(B1_CASE)/src; then \
	  echo "b1-sources-case: FAIL, a patch of unknown name was taken"; exit 1; \
	fi
	@echo "b1-sources-case: PASS, the stale patch and the unknown name were refused"
