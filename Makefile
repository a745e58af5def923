# ============================================================================
# Makefile : build, test and sign-off of the TCU
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
BUILD       ?= build
THREADS     ?= 8

export BUILD THREADS

.PHONY: all lint bench model ci signoff views views-check clean

all: ci

# ----------------------------------------------------------------------------
# Included stages
# ----------------------------------------------------------------------------
include tools/tools.mk
include tools/top.mk
include flow/flow.mk
include flow/top.mk
include tools/views.mk
include tb/bench.mk
include model/model.mk
include tools/checks.mk
include scripts/checks.mk
include scripts/power_checks.mk
include scripts/pictures.mk
include eco/rev2/rev2.mk
include eco/rev2/formal/formal.mk
include tests/mutants/mutants.mk
include tests/faults/gating/gating.mk
include tests/formal/formal.mk

# ----------------------------------------------------------------------------
# Sign-off of every level
# ----------------------------------------------------------------------------
# Each level is rebuilt to GDS from the committed files, then the register
# revision 2 ECO on the routed top, and each is judged whole, one run at a
# time, partition first. The own checks follow, of the released top and of
# the revised one. The proofs too long for CI, the project's bench with its
# clock gate checks and their faults need no layout, so they run beside the
# rest, with their log in $(BUILD)/long_proofs.log. Every step runs even
# after a failure, and the target fails if any step did.
SIGNOFF_RUN = signoff run -j $(THREADS)

signoff:
	@status=0; \
	mkdir -p $(BUILD); \
	{ $(MAKE) -k long-proofs bench bench-gating-faults BENCH_JOBS=2; } > $(BUILD)/long_proofs.log 2>&1 & proofs=$$!; \
	$(MAKE) part-layout          || status=1; \
	$(MAKE) top-layout           || status=1; \
	$(MAKE) rev2-layout          || status=1; \
	$(SIGNOFF_RUN) signoff/tcu_part.toml --out $(BUILD)/signoff/tcu_part || status=1; \
	$(SIGNOFF_RUN) signoff/tcu.toml      --out $(BUILD)/signoff/tcu      || status=1; \
	$(SIGNOFF_RUN) signoff/tcu_rev2.toml --out $(BUILD)/signoff/tcu_rev2 || status=1; \
	$(MAKE) power-inputs         || status=1; \
	$(MAKE) own-checks           || status=1; \
	$(MAKE) power-checks         || status=1; \
	$(MAKE) check-release-goals check-release-goals-fault || status=1; \
	$(MAKE) rev2-checks          || status=1; \
	wait $$proofs || { status=1; tail -40 $(BUILD)/long_proofs.log; }; \
	grep -E '^(formal-.*, exit|fault |test=)' $(BUILD)/long_proofs.log || true; \
	exit $$status

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
HANDOFF = $(BUILD)/handoff

# Each level is made in a make of its own, since the top's stages take the
# partition's views by their content as it stands when make starts.
views:
	$(MAKE) part-layout
	$(MAKE) top-layout top-views
	mkdir -p $(HANDOFF)/tcu_part $(HANDOFF)/tcu
	cp $(PART_DIR)/final/tcu_part.{gds,lef,v} $(HANDOFF)/tcu_part/
	cp $(PART_DIR)/final/tcu_part.{SS,TT,FF}.{lib,spef,insertion} $(HANDOFF)/tcu_part/
	cp constraints/tcu_part.func.sdc constraints/tcu_part.shift.sdc $(HANDOFF)/tcu_part/
	cp $(TOP_DIR)/final/tcu.{gds,v} $(TOP_VIEW_DIR)/tcu.lef $(HANDOFF)/tcu/
	cp $(TOP_VIEW_DIR)/tcu.{SS,TT,FF}.{lib,spef,insertion} $(HANDOFF)/tcu/
	cp constraints/tcu.func.sdc constraints/tcu.shift.sdc $(HANDOFF)/tcu/
	$(MAKE) rev2-layout rev2-views
	mkdir -p $(HANDOFF)/tcu_rev2
	cp $(REV2_TOP)/final/tcu.{gds,v,lef} $(REV2_TOP)/final/tcu.{SS,TT,FF}.{lib,spef,insertion} $(HANDOFF)/tcu_rev2/
	cp constraints/tcu.func.sdc constraints/tcu.shift.sdc $(HANDOFF)/tcu_rev2/

# The top's timing view read back against its own layout, at SS and FF
views-check: views
	python3 scripts/view_check.py --views $(HANDOFF)/tcu --part-views $(HANDOFF)/tcu_part --out $(BUILD)/views_check
	python3 scripts/view_check.py --views $(HANDOFF)/tcu_rev2 --part-views $(HANDOFF)/tcu_part \
	    --out $(BUILD)/views_check_rev2

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
ci:
	bash scripts/ci.sh

clean:
	rm -rf $(BUILD)/*
