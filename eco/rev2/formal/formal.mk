# ============================================================================
# formal.mk : proof of the revision 2 FULL flag
# ============================================================================

FORMAL_DIR   := $(or $(BUILD),build)/rev2_formal
FORMAL_SBY   := eco/rev2/formal/full_flag.sby
FORMAL_TASKS := prove cover
FORMAL_RTL    = $(REV2_DIR)/rtl/top/tcu_regs.sv

.PHONY: rev2-formal rev2-formal-fault

rev2-formal: rev2-sources
	$(call formal_tasks,rev2,$(FORMAL_DIR)/full_flag,60,FULL_FLAG_RTL=$(FORMAL_RTL),$(FORMAL_SBY),$(FORMAL_TASKS),pass)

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
	$(call formal_tasks,rev2,$(FORMAL_DIR)/fault,60,FULL_FLAG_RTL=$(FORMAL_DIR)/rtl_fault/tcu_regs.sv,$(FORMAL_SBY),prove,fail)
	@grep -q "failed assertion .*full_check.set_wins_over_clear" $(FORMAL_DIR)/fault.log \
	    && [ -s $(FORMAL_DIR)/fault_prove/engine_0/trace.vcd ] \
	    || { echo "rev2-formal-fault: no trace of the clear winning was found"; exit 1; }
