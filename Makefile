# ============================================================================
# Makefile                  build, check and sign off Majorca-TRF
# ============================================================================

SHELL        := /bin/bash
.SHELLFLAGS  := -eu -o pipefail -c
BUILD        := build
THREADS      ?= 8

RTL_FILES    := $(sort $(wildcard rtl/*.v))
RTL_INCLUDE  := rtl
SIM_MODELS   := $(sort $(wildcard sim/*.v))
MODEL_FILES  := $(sort $(wildcard model/*.sv))
BENCH_FILES  := $(sort $(wildcard tb/*.sv))

.PHONY: all help model ci signoff clean

all: help

help:
	@echo "make model | checks | check-cases | bank-ci | trf-place | signoff"

# ----------------------------------------------------------------------------
# Model checking of the ordering rules (outside CI)
# ----------------------------------------------------------------------------

model:
	$(MAKE) -C model/murphi

# ----------------------------------------------------------------------------
# Tool-specific rules
# ----------------------------------------------------------------------------

include $(sort $(wildcard tools/*.mk))
include eco/b0.mk
include eco/b1.mk

clean:
	rm -rf $(BUILD)/*
