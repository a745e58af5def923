# ============================================================================
# ingress_late.mk : proof of the late check with bit 14 cleared
# ============================================================================

INGRESS_LATE_DIR := $(or $(BUILD),build)/formal/ingress_late
INGRESS_LATE_SBY := tests/formal/ingress_late/ingress_late.sby
INGRESS_LATE_RTL := rtl/part/tcu_ingress.sv

.PHONY: formal-ingress_late formal-ingress_late-fault

# Makes $(INGRESS_LATE_DIR)/$(1)/tcu_ingress_altered.sv from the unit, with
# the late check's compare replaced by $(2) and the module renamed
define ingress_late_copy
	@mkdir -p $(INGRESS_LATE_DIR)/$(1)_rtl
	@sed -e "s/^module tcu_ingress (/module tcu_ingress_altered (/" \
	     -e "s/sts_late <= event_valid & earlier(link_stamp, stamp_limit);/sts_late <= event_valid \& $(2);/" \
	    $(INGRESS_LATE_RTL) > $(INGRESS_LATE_DIR)/$(1)_rtl/tcu_ingress_altered.sv
	@[ $$(diff $(INGRESS_LATE_RTL) $(INGRESS_LATE_DIR)/$(1)_rtl/tcu_ingress_altered.sv | grep -c '^>') -eq 2 ] \
	    || { echo "formal-ingress_late: the module line or the late check was not found"; exit 1; }
endef

# ----------------------------------------------------------------------------
# Altered copy
# ----------------------------------------------------------------------------
# Bit 14 of the difference is held at 0 ahead of the compare with 0x8000.
formal-ingress_late:
	$(call ingress_late_copy,bit14,((16'(link_stamp - stamp_limit) \& 16'hBFFF) >= 16'h8000))
	$(call formal_tasks,ingress_late,$(INGRESS_LATE_DIR)/bit14,120,INGRESS_ALTERED=$(INGRESS_LATE_DIR)/bit14_rtl/tcu_ingress_altered.sv,$(INGRESS_LATE_SBY),,pass)

# ----------------------------------------------------------------------------
# Fault
# ----------------------------------------------------------------------------
# Bit 15 held at 0 instead, which the compare reads. The proof must fail on
# the late output, with a trace.
formal-ingress_late-fault:
	$(call ingress_late_copy,bit15,((16'(link_stamp - stamp_limit) \& 16'h7FFF) >= 16'h8000))
	$(call formal_tasks,ingress_late,$(INGRESS_LATE_DIR)/bit15,120,INGRESS_ALTERED=$(INGRESS_LATE_DIR)/bit15_rtl/tcu_ingress_altered.sv,$(INGRESS_LATE_SBY),,fail)
	@grep -q "failed assertion .*ingress_late_check.sv:" $(INGRESS_LATE_DIR)/bit15.log \
	    && [ -s $(INGRESS_LATE_DIR)/bit15/engine_0/trace.vcd ] \
	    || { echo "formal-ingress_late-fault: no trace of a differing output was found"; exit 1; }
