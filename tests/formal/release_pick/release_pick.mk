# ============================================================================
# release_pick.mk : proof of the eight-way pick against release 1.1
# ============================================================================

RELEASE_PICK_DIR := $(or $(BUILD),build)/formal/release_pick
RELEASE_PICK_SBY := tests/formal/release_pick/release_pick.sby
RELEASE_PICK_RTL := rtl/part/tcu_pick8.sv

.PHONY: formal-release_pick formal-release_pick-fault

formal-release_pick:
	$(call release_copy,tcu_pick8,rtl/part/tcu_pick8.sv,$(RELEASE_PICK_DIR)/proof_rtl/tcu_pick8_release.sv)
	$(call formal_tasks,release_pick,$(RELEASE_PICK_DIR)/proof,120,RELEASE_PICK_RTL=$(RELEASE_PICK_RTL) RELEASE_PICK_RELEASE=$(RELEASE_PICK_DIR)/proof_rtl/tcu_pick8_release.sv,$(RELEASE_PICK_SBY),proof cover,pass)

# ----------------------------------------------------------------------------
# Fault
# ----------------------------------------------------------------------------
# The age compare is selected outside the age state too. Two stamps that
# straddle the aligned count then pop in another order, so the proof must
# fail on the pops, with a trace.
formal-release_pick-fault:
	$(call release_copy,tcu_pick8,rtl/part/tcu_pick8.sv,$(RELEASE_PICK_DIR)/fault_rtl/tcu_pick8_release.sv)
	@mkdir -p $(RELEASE_PICK_DIR)/age_rtl
	@sed -e 's/end else if (age_state) begin/end else if (1'"'"'b1) begin/' \
	    $(RELEASE_PICK_RTL) > $(RELEASE_PICK_DIR)/age_rtl/tcu_pick8.sv
	@[ $$(diff $(RELEASE_PICK_RTL) $(RELEASE_PICK_DIR)/age_rtl/tcu_pick8.sv | grep -c '^>') -eq 1 ] \
	    || { echo "formal-release_pick-fault: the age compare of tcu_pick8 was not found"; exit 1; }
	$(call formal_tasks,release_pick,$(RELEASE_PICK_DIR)/fault,120,RELEASE_PICK_RTL=$(RELEASE_PICK_DIR)/age_rtl/tcu_pick8.sv RELEASE_PICK_RELEASE=$(RELEASE_PICK_DIR)/fault_rtl/tcu_pick8_release.sv,$(RELEASE_PICK_SBY),proof,fail)
	@grep -q "failed assertion release_pick_check.same_pop" $(RELEASE_PICK_DIR)/fault.log \
	    && [ -s $(RELEASE_PICK_DIR)/fault_proof/engine_0/trace.vcd ] \
	    || { echo "formal-release_pick-fault: no trace of a different pop was found"; exit 1; }
