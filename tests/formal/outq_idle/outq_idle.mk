# ============================================================================
# outq_idle.mk : proof of the output queue's idle term
# ============================================================================

OUTQ_IDLE_DIR := $(or $(BUILD),build)/formal/outq_idle
OUTQ_IDLE_SBY := tests/formal/outq_idle/outq_idle.sby
OUTQ_IDLE_RTL := rtl/part/tcu_outq.sv

.PHONY: formal-outq_idle formal-outq_idle-fault

# ----------------------------------------------------------------------------
# Copies of the queue
# ----------------------------------------------------------------------------
# $(1) is the copy's file name and $(2) the new idle term. Only the module
# name and the idle term may change, which the line count of the diff shows.
define outq_idle_copy
	@mkdir -p $(OUTQ_IDLE_DIR)/rtl
	@sed -e 's/^module tcu_outq /module tcu_outq_reduced /' \
	    -e 's/mrg_idle      <= after_empty & ~held_view & ~taking_part_view & /mrg_idle      <= $(2)/' \
	    $(OUTQ_IDLE_RTL) > $(OUTQ_IDLE_DIR)/rtl/$(1)
	@[ $$(diff $(OUTQ_IDLE_RTL) $(OUTQ_IDLE_DIR)/rtl/$(1) | grep -c '^>') -eq 2 ] \
	    || { echo "formal-outq_idle: the idle term of $(OUTQ_IDLE_RTL) was not found"; exit 1; }
endef

# The empty-queue term is implied by the credit term
formal-outq_idle:
	$(call outq_idle_copy,tcu_outq_reduced.sv,~held_view \& ~taking_part_view \& )
	$(call formal_tasks,outq_idle,$(OUTQ_IDLE_DIR)/reduced,300,OUTQ_ORIGINAL=$(OUTQ_IDLE_RTL) OUTQ_REDUCED=$(OUTQ_IDLE_DIR)/rtl/tcu_outq_reduced.sv,$(OUTQ_IDLE_SBY),,pass)

# ----------------------------------------------------------------------------
# Fault
# ----------------------------------------------------------------------------
# The copy also drops ~held_view, which a free held_view input shows at once.
# The proof must fail on the idle comparison, with a trace.
formal-outq_idle-fault:
	$(call outq_idle_copy,tcu_outq_fault.sv,~taking_part_view \& )
	$(call formal_tasks,outq_idle,$(OUTQ_IDLE_DIR)/fault,300,OUTQ_ORIGINAL=$(OUTQ_IDLE_RTL) OUTQ_REDUCED=$(OUTQ_IDLE_DIR)/rtl/tcu_outq_fault.sv,$(OUTQ_IDLE_SBY),,fail)
	@grep -q "failed assertion .*idle_equal" $(OUTQ_IDLE_DIR)/fault.log \
	    && [ -s $(OUTQ_IDLE_DIR)/fault/engine_0/trace.vcd ] \
	    || { echo "formal-outq_idle-fault: no trace of the idle reports parting was found"; exit 1; }
