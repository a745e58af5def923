# ============================================================================
# pick_win_top.mk : proof of the four-way pick with dropped keys
# ============================================================================

PICK_WIN_TOP_DIR := $(or $(BUILD),build)/formal/pick_win_top
PICK_WIN_TOP_SBY := tests/formal/pick_win_top/pick_win_top.sby
PICK_WIN_TOP_RUN := timeout 1200 sby -f -j 2

.PHONY: formal-pick_win_top formal-pick_win_top-fault

# ----------------------------------------------------------------------------
# Proof runs
# ----------------------------------------------------------------------------
# Runs the tasks $(2), each in $(PICK_WIN_TOP_DIR)/$(1)_<task>. The run must
# end as $(3): pass needs exit 0 and PASS in the status of every task, fail
# needs FAIL in every one. A time-out, a crash or a missing status is neither.
define pick_win_top_run
	@mkdir -p $(PICK_WIN_TOP_DIR)
	@rm -rf $(PICK_WIN_TOP_DIR)/$(1)_*
	@$(PICK_WIN_TOP_RUN) --prefix $(PICK_WIN_TOP_DIR)/$(1) $(PICK_WIN_TOP_SBY) $(2) \
	    > $(PICK_WIN_TOP_DIR)/$(1).log 2>&1 && status=0 || status=$$?; \
	    grep -E "summary: +(successful|reached|failed|counterexample)|DONE" $(PICK_WIN_TOP_DIR)/$(1).log || true; \
	    tasks=0; passed=0; failed=0; \
	    for task in $(2); do \
	      result=$$(cat $(PICK_WIN_TOP_DIR)/$(1)_$$task/status 2>/dev/null || echo MISSING); \
	      echo "formal-pick_win_top: $(1) $$task $$result"; \
	      tasks=$$((tasks + 1)); \
	      case "$$result" in PASS*) passed=$$((passed + 1)) ;; FAIL*) failed=$$((failed + 1)) ;; esac; \
	    done; \
	    verdict=unknown; \
	    [ $$status -eq 0 ] && [ $$passed -eq $$tasks ] && verdict=pass; \
	    [ $$status -ne 0 ] && [ $$failed -eq $$tasks ] && verdict=fail; \
	    echo "formal-pick_win_top: $(1), exit $$status, $$verdict"; \
	    [ $$verdict = $(3) ] || { tail -20 $(PICK_WIN_TOP_DIR)/$(1).log; echo "formal-pick_win_top: $(1) did not $(3)"; exit 1; }
endef

formal-pick_win_top:
	$(call pick_win_top_run,proof,proof cover,pass)

# ----------------------------------------------------------------------------
# Fault
# ----------------------------------------------------------------------------
# A key may be dropped while it lies below a head of another partition. That
# head then pops where the pick as released stalls, so the proof must fail
# on the pops, with a trace.
formal-pick_win_top-fault:
	$(call pick_win_top_run,fault,fault,fail)
	@grep -q "failed assertion pick_win_top_check.same_pop" $(PICK_WIN_TOP_DIR)/fault.log \
	    && [ -s $(PICK_WIN_TOP_DIR)/fault_fault/engine_0/trace.vcd ] \
	    || { echo "formal-pick_win_top-fault: no trace of a different pop was found"; exit 1; }
