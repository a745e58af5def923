# ============================================================================
# formal.mk : proof of the revision 2 FULL flag
# ============================================================================

FORMAL_DIR   := $(or $(BUILD),build)/rev2_formal
FORMAL_SBY   := eco/rev2/formal/full_flag.sby
FORMAL_TASKS := prove cover
FORMAL_RTL    = $(REV2_DIR)/rtl/top/tcu_regs.sv
FORMAL_RUN   := timeout 60 sby -f -j 4

.PHONY: rev2-formal rev2-formal-fault

# ----------------------------------------------------------------------------
# Proof runs
# ----------------------------------------------------------------------------
# Runs the tasks $(3) on the register block $(2), each in
# $(FORMAL_DIR)/$(1)_<task>. The run must end as $(4): pass needs exit 0 and
# PASS in the status of every task, fail needs FAIL in every one. A time-out,
# a crash or a missing status is neither.
define formal_run
	@rm -rf $(FORMAL_DIR)/$(1) $(FORMAL_DIR)/$(1)_*
	@mkdir -p $(FORMAL_DIR)
	@FULL_FLAG_RTL=$(2) $(FORMAL_RUN) --prefix $(FORMAL_DIR)/$(1) $(FORMAL_SBY) $(3) \
	    > $(FORMAL_DIR)/$(1).log 2>&1 && status=0 || status=$$?; \
	    grep -E "summary: +(successful|reached|failed|counterexample)|DONE" $(FORMAL_DIR)/$(1).log || true; \
	    tasks=0; passed=0; failed=0; \
	    for task in $(3); do \
	      result=$$(cat $(FORMAL_DIR)/$(1)_$$task/status 2>/dev/null || echo MISSING); \
	      echo "rev2-formal: $(1) $$task $$result"; \
	      tasks=$$((tasks + 1)); \
	      case "$$result" in PASS*) passed=$$((passed + 1)) ;; FAIL*) failed=$$((failed + 1)) ;; esac; \
	    done; \
	    verdict=unknown; \
	    [ $$status -eq 0 ] && [ $$passed -eq $$tasks ] && verdict=pass; \
	    [ $$status -ne 0 ] && [ $$failed -eq $$tasks ] && verdict=fail; \
	    echo "rev2-formal: $(1) on $(2), exit $$status, $$verdict"; \
	    [ $$verdict = $(4) ] || { tail -20 $(FORMAL_DIR)/$(1).log; echo "rev2-formal: $(1) did not $(4)"; exit 1; }
endef

rev2-formal: rev2-sources
	$(call formal_run,full_flag,$(FORMAL_RTL),$(FORMAL_TASKS),pass)

# ----------------------------------------------------------------------------
# Fault
# ----------------------------------------------------------------------------
# A copy of the revised block in which the clear wins over a set in the same
# cycle. The proof must fail on the same-cycle property, with a trace.
rev2-formal-fault: rev2-sources
	@mkdir -p $(FORMAL_DIR)/rtl_fault
	@sed "s/(full_flag & !full_clear) | full_event;/(full_flag | full_event) \& !full_clear;/" \
	    $(FORMAL_RTL) > $(FORMAL_DIR)/rtl_fault/tcu_regs.sv
	@! cmp -s $(FORMAL_RTL) $(FORMAL_DIR)/rtl_fault/tcu_regs.sv \
	    || { echo "rev2-formal-fault: the update of full_flag was not found"; exit 1; }
	$(call formal_run,fault,$(FORMAL_DIR)/rtl_fault/tcu_regs.sv,prove,fail)
	@grep -q "failed assertion .*full_check.set_wins_over_clear" $(FORMAL_DIR)/fault.log \
	    && [ -s $(FORMAL_DIR)/fault_prove/engine_0/trace.vcd ] \
	    || { echo "rev2-formal-fault: no trace of the clear winning was found"; exit 1; }
