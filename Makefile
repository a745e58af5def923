# ============================================================================
# Makefile : build, test and sign-off of the TCU
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
BUILD       ?= build
THREADS     ?= 8

export BUILD THREADS

.PHONY: all lint bench model ci signoff views clean

all: ci

# ----------------------------------------------------------------------------
# Included stages
# ----------------------------------------------------------------------------
include tools/tools.mk
include tools/top.mk
include flow/flow.mk
include flow/top.mk
include tb/bench.mk
include model/model.mk
include tools/checks.mk
include scripts/checks.mk

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
ci:
	bash scripts/ci.sh

clean:
	rm -rf $(BUILD)/*
