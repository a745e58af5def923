# ============================================================================
# pick_win_top.mk : proof of the four-way pick with dropped keys
# ============================================================================

PICK_WIN_TOP_DIR := $(or $(BUILD),build)/formal/pick_win_top
PICK_WIN_TOP_SBY := tests/formal/pick_win_top/pick_win_top.sby

.PHONY: formal-pick_win_top formal-pick_win_top-fault

# The induction takes five to six minutes
LONG_PROOFS += pick_win_top

formal-pick_win_top:
	$(call formal_tasks,pick_win_top,$(PICK_WIN_TOP_DIR)/proof,1200,,$(PICK_WIN_TOP_SBY),proof cover,pass)

# ----------------------------------------------------------------------------
# Fault
# ----------------------------------------------------------------------------
# A key may be dropped while it lies below a head of another partition. That
# head then pops where the pick as released stalls, so the proof must fail
# on the pops, with a trace.
formal-pick_win_top-fault:
	$(call formal_tasks,pick_win_top,$(PICK_WIN_TOP_DIR)/fault,1200,,$(PICK_WIN_TOP_SBY),fault,fail)
	@grep -q "failed assertion pick_win_top_check.same_pop" $(PICK_WIN_TOP_DIR)/fault.log \
	    && [ -s $(PICK_WIN_TOP_DIR)/fault_fault/engine_0/trace.vcd ] \
	    || { echo "formal-pick_win_top-fault: no trace of a different pop was found"; exit 1; }
