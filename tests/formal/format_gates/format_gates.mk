# ============================================================================
# format_gates.mk : proof of the formatter's stage gates against release 1.3
# ============================================================================

FORMAT_GATES_DIR := $(or $(BUILD),build)/formal/format_gates
FORMAT_GATES_SBY := tests/formal/format_gates/format_gates.sby
FORMAT_GATES_RTL := rtl/top/tcu_format.sv

.PHONY: formal-format_gates formal-format_gates-fault

formal-format_gates:
	$(call release_1_3_copy,tcu_format,rtl/top/tcu_format.sv,$(FORMAT_GATES_DIR)/proof_rtl/tcu_format_release_1_3.sv)
	$(call formal_tasks,format_gates,$(FORMAT_GATES_DIR)/proof,300,FORMAT_GATES_RTL=$(FORMAT_GATES_RTL) FORMAT_GATES_RELEASE=$(FORMAT_GATES_DIR)/proof_rtl/tcu_format_release_1_3.sv,$(FORMAT_GATES_SBY),,pass)

# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------
# $(1) names the fault, $(2) is the gate enable that it ties low and $(3) the
# assertion that must fail, with a trace.
define format_gates_fault
	$(call release_1_3_copy,tcu_format,rtl/top/tcu_format.sv,$(FORMAT_GATES_DIR)/$(1)_rtl/tcu_format_release_1_3.sv)
	@sed -e 's/\.enable      ($(2))/.enable      (1'"'"'b0)/' \
	    $(FORMAT_GATES_RTL) > $(FORMAT_GATES_DIR)/$(1)_rtl/tcu_format.sv
	@[ $$(diff $(FORMAT_GATES_RTL) $(FORMAT_GATES_DIR)/$(1)_rtl/tcu_format.sv | grep -c '^>') -eq 1 ] \
	    || { echo "formal-format_gates-fault: the gate enable $(2) was not found"; exit 1; }
	$(call formal_tasks,format_gates,$(FORMAT_GATES_DIR)/$(1),300,FORMAT_GATES_RTL=$(FORMAT_GATES_DIR)/$(1)_rtl/tcu_format.sv FORMAT_GATES_RELEASE=$(FORMAT_GATES_DIR)/$(1)_rtl/tcu_format_release_1_3.sv,$(FORMAT_GATES_SBY),,fail)
	@grep -q "failed assertion format_gates_check.$(3)" $(FORMAT_GATES_DIR)/$(1).log \
	    && [ -s $(FORMAT_GATES_DIR)/$(1)/engine_0/trace.vcd ] \
	    || { echo "formal-format_gates-fault: no trace of a failed $(3) was found for $(1)"; exit 1; }
endef

# Each gate in turn never opens, so its stage keeps a stale record
formal-format_gates-fault:
	$(call format_gates_fault,transport_fault,transport_load,same_transport)
	$(call format_gates_fault,format_fault,format_load,same_format)
	$(call format_gates_fault,key_fault,record_write,same_key)
