# ============================================================================
# pick_win.mk : proof of the pick's win term of sources 3 and 5
# ============================================================================

PICK_WIN_DIR   := $(or $(BUILD),build)/formal/pick_win
PICK_WIN_SBY   := tests/formal/pick_win/pick_win.sby
PICK_WIN_TASKS := stage stage_cover pick pick_cover age_cover

# The term of win[3] that reads offer_valid[5], tied to the value $(1)
pick_win_term = s/win\[i\] = win\[i\] & (~offer_valid\[j\] | beats\[i\]\[j\]);/win[i] = win[i] \& (((i == 3 \&\& j == 5) ? $(1) : ~offer_valid[j]) | beats[i][j]);/

.PHONY: formal-pick_win formal-pick_win-fault

# ----------------------------------------------------------------------------
# Mutant copies
# ----------------------------------------------------------------------------
# $(1) names the copy, $(2) the value of the term. The copy is renamed, so
# that it runs beside the pick as released.
define pick_win_copy
	@mkdir -p $(PICK_WIN_DIR)/$(1)
	@sed -e 's/^module tcu_pick8 (/module tcu_pick8_mutant (/' \
	    -e "$(call pick_win_term,$(2))" \
	    rtl/part/tcu_pick8.sv > $(PICK_WIN_DIR)/$(1)/tcu_pick8_mutant.sv
	@[ $$(diff rtl/part/tcu_pick8.sv $(PICK_WIN_DIR)/$(1)/tcu_pick8_mutant.sv | grep -c '^>') -eq 2 ] \
	    || { echo "formal-pick_win: the win term of tcu_pick8 was not found"; exit 1; }
endef

formal-pick_win:
	$(call pick_win_copy,stuck_low,1'b0)
	$(call formal_tasks,pick_win,$(PICK_WIN_DIR)/proof,300,PICK_WIN_MUTANT=$(PICK_WIN_DIR)/stuck_low/tcu_pick8_mutant.sv,$(PICK_WIN_SBY),$(PICK_WIN_TASKS),pass)

# ----------------------------------------------------------------------------
# Fault
# ----------------------------------------------------------------------------
# The same term stuck at 1 lets source 3 pop past a lower head of source 5.
# The proof must fail on the pops, with a trace.
formal-pick_win-fault:
	$(call pick_win_copy,stuck_high,1'b1)
	$(call formal_tasks,pick_win,$(PICK_WIN_DIR)/fault,300,PICK_WIN_MUTANT=$(PICK_WIN_DIR)/stuck_high/tcu_pick8_mutant.sv,$(PICK_WIN_SBY),pick,fail)
	@grep -q "failed assertion pick_win_pick.same_pop" $(PICK_WIN_DIR)/fault.log \
	    && [ -s $(PICK_WIN_DIR)/fault_pick/engine_0/trace.vcd ] \
	    || { echo "formal-pick_win-fault: no trace of a different pop was found"; exit 1; }
