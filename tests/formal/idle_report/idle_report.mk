# ============================================================================
# idle_report.mk : proof of the STATUS idle report
# ============================================================================

IDLE_REPORT_DIR  := $(or $(BUILD),build)/formal/idle_report
IDLE_REPORT_SBY  := tests/formal/idle_report/idle_report.sby
IDLE_REPORT_REGS := rtl/top/tcu_regs.sv

.PHONY: formal-idle_report formal-idle_report-fault

formal-idle_report:
	$(call formal_tasks,idle_report,$(IDLE_REPORT_DIR)/proof,600,IDLE_REPORT_REGS=$(IDLE_REPORT_REGS),$(IDLE_REPORT_SBY),proof cover,pass)

# ----------------------------------------------------------------------------
# Fault
# ----------------------------------------------------------------------------
# Release 1.2's idle report, the partitions' reports without the records on
# their way to the buffer. A record in the transport or formatter register
# then reads IDLE 0xF, so the proof must fail on the idle property, with a
# trace.
formal-idle_report-fault:
	@mkdir -p $(IDLE_REPORT_DIR)/fault_rtl
	@sed -e 's/^\(  assign status = {.*buffer_empty, \)idle_report, /\1part_idle, /' \
	    $(IDLE_REPORT_REGS) > $(IDLE_REPORT_DIR)/fault_rtl/tcu_regs.sv
	@[ $$(diff $(IDLE_REPORT_REGS) $(IDLE_REPORT_DIR)/fault_rtl/tcu_regs.sv | grep -c '^>') -eq 1 ] \
	    || { echo "formal-idle_report-fault: the idle field of the status word was not found"; exit 1; }
	$(call formal_tasks,idle_report,$(IDLE_REPORT_DIR)/fault,600,IDLE_REPORT_REGS=$(IDLE_REPORT_DIR)/fault_rtl/tcu_regs.sv,$(IDLE_REPORT_SBY),fault,fail)
	@grep -q "failed assertion idle_report_check.idle_and_empty_hold_nothing" $(IDLE_REPORT_DIR)/fault.log \
	    && [ -n "$$(find $(IDLE_REPORT_DIR)/fault_fault/engine_0 -name 'trace*.vcd' -size +0)" ] \
	    || { echo "formal-idle_report-fault: no trace of IDLE 0xF with a record held was found"; exit 1; }
