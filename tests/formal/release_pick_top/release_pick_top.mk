# ============================================================================
# release_pick_top.mk : proof of the four-way pick against release 1.1
# ============================================================================

RELEASE_PICK_TOP_DIR := $(or $(BUILD),build)/formal/release_pick_top
RELEASE_PICK_TOP_SBY := tests/formal/release_pick_top/release_pick_top.sby
RELEASE_PICK_TOP_RTL := rtl/top/tcu_pick4.sv

.PHONY: formal-release_pick_top formal-release_pick_top-fault

# The induction takes about three minutes
LONG_PROOFS += release_pick_top

formal-release_pick_top:
	$(call release_copy,tcu_pick4,rtl/top/tcu_pick4.sv,$(RELEASE_PICK_TOP_DIR)/proof_rtl/tcu_pick4_release.sv)
	$(call formal_tasks,release_pick_top,$(RELEASE_PICK_TOP_DIR)/proof,1200,RELEASE_PICK_TOP_RTL=$(RELEASE_PICK_TOP_RTL) RELEASE_PICK_TOP_RELEASE=$(RELEASE_PICK_TOP_DIR)/proof_rtl/tcu_pick4_release.sv,$(RELEASE_PICK_TOP_SBY),proof cover,pass)

# ----------------------------------------------------------------------------
# Fault
# ----------------------------------------------------------------------------
# The age compare is selected outside the age state too. A key above the
# count then ranks against a head in another order, so the proof must fail
# on the pops, with a trace.
formal-release_pick_top-fault:
	$(call release_copy,tcu_pick4,rtl/top/tcu_pick4.sv,$(RELEASE_PICK_TOP_DIR)/fault_rtl/tcu_pick4_release.sv)
	@mkdir -p $(RELEASE_PICK_TOP_DIR)/age_rtl
	@sed -e 's/^        if (age_state) begin/        if (1'"'"'b1) begin/' \
	    $(RELEASE_PICK_TOP_RTL) > $(RELEASE_PICK_TOP_DIR)/age_rtl/tcu_pick4.sv
	@[ $$(diff $(RELEASE_PICK_TOP_RTL) $(RELEASE_PICK_TOP_DIR)/age_rtl/tcu_pick4.sv | grep -c '^>') -eq 1 ] \
	    || { echo "formal-release_pick_top-fault: the age compare of tcu_pick4 was not found"; exit 1; }
	$(call formal_tasks,release_pick_top,$(RELEASE_PICK_TOP_DIR)/fault,1200,RELEASE_PICK_TOP_RTL=$(RELEASE_PICK_TOP_DIR)/age_rtl/tcu_pick4.sv RELEASE_PICK_TOP_RELEASE=$(RELEASE_PICK_TOP_DIR)/fault_rtl/tcu_pick4_release.sv,$(RELEASE_PICK_TOP_SBY),fault,fail)
	@grep -q "failed assertion release_pick_top_check.same_pop" $(RELEASE_PICK_TOP_DIR)/fault.log \
	    && [ -s $(RELEASE_PICK_TOP_DIR)/fault_fault/engine_0/trace.vcd ] \
	    || { echo "formal-release_pick_top-fault: no trace of a different pop was found"; exit 1; }
