# ============================================================================
# export_gates.mk : proof of the export stage's slot gates against release 1.3
# ============================================================================

EXPORT_GATES_DIR := $(or $(BUILD),build)/formal/export_gates
EXPORT_GATES_SBY := tests/formal/export_gates/export_gates.sby
EXPORT_GATES_RTL := rtl/top/tcu_export.sv

.PHONY: formal-export_gates formal-export_gates-fault

formal-export_gates:
	$(call release_1_3_copy,tcu_export,rtl/top/tcu_export.sv,$(EXPORT_GATES_DIR)/proof_rtl/tcu_export_release_1_3.sv)
	$(call formal_tasks,export_gates,$(EXPORT_GATES_DIR)/proof,300,EXPORT_GATES_RTL=$(EXPORT_GATES_RTL) EXPORT_GATES_RELEASE=$(EXPORT_GATES_DIR)/proof_rtl/tcu_export_release_1_3.sv,$(EXPORT_GATES_SBY),,pass)

# ----------------------------------------------------------------------------
# Fault
# ----------------------------------------------------------------------------
# The second skid slot's gate never opens. A stall with two records behind
# the offer then leaves the slot stale, so the proof must fail on the
# slots, with a trace.
formal-export_gates-fault:
	$(call release_1_3_copy,tcu_export,rtl/top/tcu_export.sv,$(EXPORT_GATES_DIR)/fault_rtl/tcu_export_release_1_3.sv)
	@sed -e 's/\.enable      (load_2)/.enable      (1'"'"'b0)/' \
	    $(EXPORT_GATES_RTL) > $(EXPORT_GATES_DIR)/fault_rtl/tcu_export.sv
	@[ $$(diff $(EXPORT_GATES_RTL) $(EXPORT_GATES_DIR)/fault_rtl/tcu_export.sv | grep -c '^>') -eq 1 ] \
	    || { echo "formal-export_gates-fault: the enable of the second slot's gate was not found"; exit 1; }
	$(call formal_tasks,export_gates,$(EXPORT_GATES_DIR)/fault,300,EXPORT_GATES_RTL=$(EXPORT_GATES_DIR)/fault_rtl/tcu_export.sv EXPORT_GATES_RELEASE=$(EXPORT_GATES_DIR)/fault_rtl/tcu_export_release_1_3.sv,$(EXPORT_GATES_SBY),,fail)
	@grep -q "failed assertion export_gates_check.same_slots" $(EXPORT_GATES_DIR)/fault.log \
	    && [ -s $(EXPORT_GATES_DIR)/fault/engine_0/trace.vcd ] \
	    || { echo "formal-export_gates-fault: no trace of a stale skid slot was found"; exit 1; }
