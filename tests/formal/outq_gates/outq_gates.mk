# ============================================================================
# outq_gates.mk : proof of the output queue's entry gates against release 1.3
# ============================================================================

OUTQ_GATES_DIR := $(or $(BUILD),build)/formal/outq_gates
OUTQ_GATES_SBY := tests/formal/outq_gates/outq_gates.sby
OUTQ_GATES_RTL := rtl/part/tcu_outq.sv

.PHONY: formal-outq_gates formal-outq_gates-fault

formal-outq_gates:
	$(call release_1_3_copy,tcu_outq,rtl/part/tcu_outq.sv,$(OUTQ_GATES_DIR)/proof_rtl/tcu_outq_release_1_3.sv)
	$(call formal_tasks,outq_gates,$(OUTQ_GATES_DIR)/proof,1200,OUTQ_GATES_RTL=$(OUTQ_GATES_RTL) OUTQ_GATES_RELEASE=$(OUTQ_GATES_DIR)/proof_rtl/tcu_outq_release_1_3.sv,$(OUTQ_GATES_SBY),,pass)

# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------
# $(1) names the fault, $(2) is the gate enable that it ties low and $(3) the
# assertion that must fail, with a trace.
define outq_gates_fault
	$(call release_1_3_copy,tcu_outq,rtl/part/tcu_outq.sv,$(OUTQ_GATES_DIR)/$(1)_rtl/tcu_outq_release_1_3.sv)
	@sed -e 's/\.enable      ($(2))/.enable      (1'"'"'b0)/' \
	    $(OUTQ_GATES_RTL) > $(OUTQ_GATES_DIR)/$(1)_rtl/tcu_outq.sv
	@[ $$(diff $(OUTQ_GATES_RTL) $(OUTQ_GATES_DIR)/$(1)_rtl/tcu_outq.sv | grep -c '^>') -eq 1 ] \
	    || { echo "formal-outq_gates-fault: the gate enable $(2) was not found"; exit 1; }
	$(call formal_tasks,outq_gates,$(OUTQ_GATES_DIR)/$(1),1200,OUTQ_GATES_RTL=$(OUTQ_GATES_DIR)/$(1)_rtl/tcu_outq.sv OUTQ_GATES_RELEASE=$(OUTQ_GATES_DIR)/$(1)_rtl/tcu_outq_release_1_3.sv,$(OUTQ_GATES_SBY),,fail)
	@grep -q "failed assertion outq_gates_check.$(3)" $(OUTQ_GATES_DIR)/$(1).log \
	    && [ -s $(OUTQ_GATES_DIR)/$(1)/engine_0/trace.vcd ] \
	    || { echo "formal-outq_gates-fault: no trace of a failed $(3) was found for $(1)"; exit 1; }
endef

# An entry gate on the inverted clock, the form of a mutant of the sign-off's
# draws that the bench can't tell apart in zero-delay simulation: the entry
# loads at the falling edge, from whatever the pick register holds then.
define outq_gates_clock_fault
	$(call release_1_3_copy,tcu_outq,rtl/part/tcu_outq.sv,$(OUTQ_GATES_DIR)/$(1)_rtl/tcu_outq_release_1_3.sv)
	@sed -e '0,/\.clk         (clk)/s//.clk         (~clk)/' \
	    $(OUTQ_GATES_RTL) > $(OUTQ_GATES_DIR)/$(1)_rtl/tcu_outq.sv
	@[ $$(diff $(OUTQ_GATES_RTL) $(OUTQ_GATES_DIR)/$(1)_rtl/tcu_outq.sv | grep -c '^>') -eq 1 ] \
	    && grep -q 'u_gate (' $(OUTQ_GATES_DIR)/$(1)_rtl/tcu_outq.sv \
	    || { echo "formal-outq_gates-fault: the entry gate's clock was not found"; exit 1; }
	$(call formal_tasks,outq_gates,$(OUTQ_GATES_DIR)/$(1),1200,OUTQ_GATES_RTL=$(OUTQ_GATES_DIR)/$(1)_rtl/tcu_outq.sv OUTQ_GATES_RELEASE=$(OUTQ_GATES_DIR)/$(1)_rtl/tcu_outq_release_1_3.sv,$(OUTQ_GATES_SBY),,fail)
	@grep -q "failed assertion outq_gates_check.$(2)" $(OUTQ_GATES_DIR)/$(1).log \
	    && [ -s $(OUTQ_GATES_DIR)/$(1)/engine_0/trace.vcd ] \
	    || { echo "formal-outq_gates-fault: no trace of a failed $(2) was found for $(1)"; exit 1; }
endef

# The entry gates never open, so an enqueued entry is lost. The merged
# stream register's gate never opens, so a send leaves the register stale.
formal-outq_gates-fault:
	$(call outq_gates_fault,slot_fault,slot_write\[i\],same_slots)
	$(call outq_gates_fault,event_fault,send,same_event)
	$(call outq_gates_clock_fault,slot_clock_fault,same_slots)
