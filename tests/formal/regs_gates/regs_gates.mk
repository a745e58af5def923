# ============================================================================
# regs_gates.mk : proof of the register block's enable gate against release 1.3
# ============================================================================

REGS_GATES_DIR := $(or $(BUILD),build)/formal/regs_gates
REGS_GATES_SBY := tests/formal/regs_gates/regs_gates.sby
REGS_GATES_RTL := rtl/top/tcu_regs.sv

.PHONY: formal-regs_gates formal-regs_gates-fault

# Release 1.3 read COUNT one count late. The copy takes the correction, so
# that the proof compares the gate alone.
define regs_count_correction
	@sed -i -e "s/ACK_COUNT_OFFSET  = 32'd8;/ACK_COUNT_OFFSET  = 32'd7;/" $(1)
	@[ $$(grep -c "ACK_COUNT_OFFSET  = 32'd7;" $(1)) -eq 1 ] \
	    || { echo "formal-regs_gates: the COUNT offset of release 1.3 was not found in $(1)"; exit 1; }
endef

formal-regs_gates:
	$(call release_1_3_copy,tcu_regs,rtl/top/tcu_regs.sv,$(REGS_GATES_DIR)/proof_rtl/tcu_regs_release_1_3.sv)
	$(call regs_count_correction,$(REGS_GATES_DIR)/proof_rtl/tcu_regs_release_1_3.sv)
	$(call formal_tasks,regs_gates,$(REGS_GATES_DIR)/proof,300,REGS_GATES_RTL=$(REGS_GATES_RTL) REGS_GATES_RELEASE=$(REGS_GATES_DIR)/proof_rtl/tcu_regs_release_1_3.sv,$(REGS_GATES_SBY),,pass)

# ----------------------------------------------------------------------------
# Fault
# ----------------------------------------------------------------------------
# The gate's enable leaves out the reset, so a reset does not clear the
# enable words and the proof must fail on them, with a trace.
formal-regs_gates-fault:
	$(call release_1_3_copy,tcu_regs,rtl/top/tcu_regs.sv,$(REGS_GATES_DIR)/fault_rtl/tcu_regs_release_1_3.sv)
	$(call regs_count_correction,$(REGS_GATES_DIR)/fault_rtl/tcu_regs_release_1_3.sv)
	@sed -e 's/\.enable      (!rst_n | enable_load)/.enable      (enable_load)/' \
	    $(REGS_GATES_RTL) > $(REGS_GATES_DIR)/fault_rtl/tcu_regs.sv
	@[ $$(diff $(REGS_GATES_RTL) $(REGS_GATES_DIR)/fault_rtl/tcu_regs.sv | grep -c '^>') -eq 1 ] \
	    || { echo "formal-regs_gates-fault: the enable of the enable words' gate was not found"; exit 1; }
	$(call formal_tasks,regs_gates,$(REGS_GATES_DIR)/fault,300,REGS_GATES_RTL=$(REGS_GATES_DIR)/fault_rtl/tcu_regs.sv REGS_GATES_RELEASE=$(REGS_GATES_DIR)/fault_rtl/tcu_regs_release_1_3.sv,$(REGS_GATES_SBY),,fail)
	@grep -q "failed assertion regs_gates_check.same_enables" $(REGS_GATES_DIR)/fault.log \
	    && [ -s $(REGS_GATES_DIR)/fault/engine_0/trace.vcd ] \
	    || { echo "formal-regs_gates-fault: no trace of enable words kept through a reset was found"; exit 1; }
