# ============================================================================
# pick_gates.mk : proof of the head buffers' entry gates against release 1.3
# ============================================================================

PICK_GATES_DIR := $(or $(BUILD),build)/formal/pick_gates
PICK_GATES_SBY := tests/formal/pick_gates/pick_gates.sby
PICK_GATES_RTL := rtl/top/tcu_pick4.sv

.PHONY: formal-pick_gates formal-pick_gates-fault

# Both picks' loops are in the induction, which takes about two minutes
LONG_PROOFS += pick_gates

formal-pick_gates:
	$(call release_1_3_copy,tcu_pick4,rtl/top/tcu_pick4.sv,$(PICK_GATES_DIR)/proof_rtl/tcu_pick4_release_1_3.sv)
	$(call formal_tasks,pick_gates,$(PICK_GATES_DIR)/proof,1200,PICK_GATES_RTL=$(PICK_GATES_RTL) PICK_GATES_RELEASE=$(PICK_GATES_DIR)/proof_rtl/tcu_pick4_release_1_3.sv,$(PICK_GATES_SBY),,pass)

# ----------------------------------------------------------------------------
# Fault
# ----------------------------------------------------------------------------
# The entry gates never open, so an event sent by a partition is lost from
# its head buffer and the proof must fail on the entries, with a trace.
formal-pick_gates-fault:
	$(call release_1_3_copy,tcu_pick4,rtl/top/tcu_pick4.sv,$(PICK_GATES_DIR)/fault_rtl/tcu_pick4_release_1_3.sv)
	@sed -e 's/\.enable      (entry_write\[p\]\[k\])/.enable      (1'"'"'b0)/' \
	    $(PICK_GATES_RTL) > $(PICK_GATES_DIR)/fault_rtl/tcu_pick4.sv
	@[ $$(diff $(PICK_GATES_RTL) $(PICK_GATES_DIR)/fault_rtl/tcu_pick4.sv | grep -c '^>') -eq 1 ] \
	    || { echo "formal-pick_gates-fault: the enable of the entry gates was not found"; exit 1; }
	$(call formal_tasks,pick_gates,$(PICK_GATES_DIR)/fault,1200,PICK_GATES_RTL=$(PICK_GATES_DIR)/fault_rtl/tcu_pick4.sv PICK_GATES_RELEASE=$(PICK_GATES_DIR)/fault_rtl/tcu_pick4_release_1_3.sv,$(PICK_GATES_SBY),,fail)
	@grep -q "failed assertion pick_gates_check.same_entries" $(PICK_GATES_DIR)/fault.log \
	    && [ -s $(PICK_GATES_DIR)/fault/engine_0/trace.vcd ] \
	    || { echo "formal-pick_gates-fault: no trace of a lost head buffer entry was found"; exit 1; }
