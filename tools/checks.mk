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
# Export buffer latency
# ----------------------------------------------------------------------------
LATENCY_DIR    := $(or $(BUILD),build)/checks/export_latency
LATENCY_BENCH  := tests/cases/export_latency_tb.sv
LATENCY_MACROS := rtl/models/fakeregfile_64x64.v rtl/models/fakeregfile_128x64.v tests/cases/clock_gate_cells.v
LATENCY_FAULT  := tests/faults/export_latency_extra_registers.patch
LATENCY_RTL     = $(shell python3 -c "import json; print(' '.join(json.load(open('designs/tcu.json'))['files']))")

.PHONY: check-export-latency check-export-latency-fault

# Runs the bench on the files listed in $(2). A run passes only on the
# bench's own verdict with exit 0, and must end as $(3).
define export_latency_run
	@mkdir -p $(LATENCY_DIR)
	@printf '%s\n' $(2) $(LATENCY_BENCH) > $(LATENCY_DIR)/$(1).f
	@timeout 600 $(SIMULATION) -f $(LATENCY_DIR)/$(1).f --top export_latency_tb --seed 1 --threads 4 --build-threads 4 \
	    > $(LATENCY_DIR)/$(1).log 2>&1 && status=0 || status=$$?; \
	    grep "^ERROR" $(LATENCY_DIR)/$(1).log | head -4 || true; \
	    grep "^export_latency: " $(LATENCY_DIR)/$(1).log || true; \
	    echo "export_latency: $(1) run on the files of $(LATENCY_DIR)/$(1).f, exit $$status"; \
	    verdict=fail; \
	    [ $$status -ne 0 ] || ! grep -q "^export_latency: PASS$$" $(LATENCY_DIR)/$(1).log || verdict=pass; \
	    [ $$verdict = $(3) ] || { tail -5 $(LATENCY_DIR)/$(1).log; echo "export_latency: $(1) run did not $(3)"; exit 1; }
endef

check-export-latency:
	$(call export_latency_run,rtl,$(LATENCY_RTL) $(LATENCY_MACROS),pass)

# A copy of the RTL with three more registers before the buffer's write. It
# must fail on the bound alone, not on a record lost or malformed.
check-export-latency-fault:
	@rm -rf $(LATENCY_DIR)/fault
	@mkdir -p $(LATENCY_DIR)/fault
	@cp -r rtl $(LATENCY_DIR)/fault/
	@patch -s -p1 -d $(LATENCY_DIR)/fault < $(LATENCY_FAULT) \
	    || { echo "check-export-latency-fault: $(LATENCY_FAULT) did not apply"; exit 1; }
	$(call export_latency_run,fault,$(addprefix $(LATENCY_DIR)/fault/,$(LATENCY_RTL)) $(LATENCY_MACROS),fail)
	@grep -qE "^export_latency: FAIL, [0-9]+ of [0-9]+ records over 11 cycles$$" $(LATENCY_DIR)/fault.log \
	    || { echo "check-export-latency-fault: no failure on the bound alone"; exit 1; }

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
