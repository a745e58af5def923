# ============================================================================
# checks.mk : simulator rules of the own checks
# ============================================================================

SIMULATION     := poppy sim
RESET_X_DIR    := $(or $(BUILD),build)/checks/reset_x
RESET_X_BENCH  := tests/cases/reset_x_tb.sv
RESET_X_MACROS := rtl/models/fakeregfile_64x64.v rtl/models/fakeregfile_128x64.v tests/cases/clock_gate_cells.v
RESET_X_DESIGN ?= designs/tcu.json
RESET_X_RTL     = $(shell python3 -c "import json; print(' '.join(json.load(open('$(RESET_X_DESIGN)'))['files']))")

.PHONY: check-reset-x check-reset-x-rtl check-reset-x-netlist check-reset-x-fault

# ----------------------------------------------------------------------------
# Four-state reset simulation
# ----------------------------------------------------------------------------
# Runs the bench on the files listed in $(2), four-state from an unknown
# start. A run passes only on the bench's own verdict with exit 0, and must
# end as $(3).
define reset_x_run
	@mkdir -p $(RESET_X_DIR)
	@printf '%s\n' $(2) $(RESET_X_BENCH) > $(RESET_X_DIR)/$(1).f
	@timeout 1200 $(SIMULATION) -f $(RESET_X_DIR)/$(1).f --top reset_x_tb --seed 1 --threads 4 --build-threads 4 \
	    > $(RESET_X_DIR)/$(1).log 2>&1 && status=0 || status=$$?; \
	    grep -E "^(reset_x: |ERROR)" $(RESET_X_DIR)/$(1).log | head -12 || true; \
	    echo "reset_x: $(1) run on the files of $(RESET_X_DIR)/$(1).f, exit $$status"; \
	    if [ $$status -eq 0 ] && grep -q "^reset_x: PASS" $(RESET_X_DIR)/$(1).log; then verdict=pass; else verdict=fail; fi; \
	    [ $$verdict = $(3) ] || { tail -5 $(RESET_X_DIR)/$(1).log; echo "reset_x: $(1) run did not $(3)"; exit 1; }
endef

check-reset-x: check-reset-x-rtl check-reset-x-netlist

check-reset-x-rtl:
	$(call reset_x_run,rtl,$(RESET_X_RTL) $(RESET_X_MACROS),pass)

check-reset-x-netlist: check-netlists
	@echo "reset_x: netlists $(CHECK_TOP_NETLIST) and $(CHECK_PART_NETLIST)"
	$(call reset_x_run,netlist,$(CHECK_TOP_NETLIST) $(CHECK_PART_NETLIST) $(CHECK_CELLS) $(RESET_X_MACROS),pass)

# A copy of the RTL whose ingress keeps its credit count through reset
check-reset-x-fault:
	@mkdir -p $(RESET_X_DIR)/fault
	@sed "/^ *owed *<= '0;/d" rtl/part/tcu_ingress.sv > $(RESET_X_DIR)/fault/tcu_ingress.sv
	@! cmp -s rtl/part/tcu_ingress.sv $(RESET_X_DIR)/fault/tcu_ingress.sv \
	    || { echo "check-reset-x-fault: the credit count's reset was not found"; exit 1; }
	$(call reset_x_run,fault,$(subst rtl/part/tcu_ingress.sv,$(RESET_X_DIR)/fault/tcu_ingress.sv,$(RESET_X_RTL)) \
	    $(RESET_X_MACROS),fail)
	@grep -q "^ERROR.*reset_x: FAIL" $(RESET_X_DIR)/fault.log \
	    || { echo "check-reset-x-fault: the unknown credit count was not found"; exit 1; }

# ----------------------------------------------------------------------------
# Clock tree walk on a routed layout database
# ----------------------------------------------------------------------------
# Only the layout tool reads its own databases. The walk is light, so one
# thread serves.
CLOCK_TREE_TIMER := laypnr -no_splash -threads 1 -exit

# ----------------------------------------------------------------------------
# Stage margins on final layout databases
# ----------------------------------------------------------------------------
# One level and corner a session, up to CHECK_THREADS sessions at once
STAGE_MARGIN_TIMER := laypnr -no_splash -threads 1 -exit
