# ============================================================================
# ram_write_gate.mk : proof of the register file with a free write gate
# ============================================================================

RAM_WRITE_GATE_DIR := $(or $(BUILD),build)/formal/ram_write_gate
RAM_WRITE_GATE_SBY := tests/formal/ram_write_gate/ram_write_gate.sby

.PHONY: formal-ram_write_gate formal-ram_write_gate-fault

# ----------------------------------------------------------------------------
# Mutated copies
# ----------------------------------------------------------------------------
# Copies of the clock gate with ENA tied to $(2) and of the register file
# wrapper whose write gate is that copy, in $(RAM_WRITE_GATE_DIR)/$(1).
define ram_write_gate_copies
	@rm -rf $(RAM_WRITE_GATE_DIR)/$(1)
	@mkdir -p $(RAM_WRITE_GATE_DIR)/$(1)
	@sed "s/^module tcu_clock_gate (/module tcu_clock_gate_stuck (/; s/\.ENA  (enable)/.ENA  ($(2))/" \
	    rtl/lib/tcu_clock_gate.sv > $(RAM_WRITE_GATE_DIR)/$(1)/tcu_clock_gate_stuck.sv
	@sed "s/^module tcu_ram64x64 (/module tcu_ram64x64_stuck (/; s/^  tcu_clock_gate u_write_gate (/  tcu_clock_gate_stuck u_write_gate (/" \
	    rtl/lib/tcu_ram64x64.sv > $(RAM_WRITE_GATE_DIR)/$(1)/tcu_ram64x64_stuck.sv
	@grep -q "module tcu_clock_gate_stuck" $(RAM_WRITE_GATE_DIR)/$(1)/tcu_clock_gate_stuck.sv \
	    && grep -q "\.ENA  ($(2))" $(RAM_WRITE_GATE_DIR)/$(1)/tcu_clock_gate_stuck.sv \
	    && grep -q "module tcu_ram64x64_stuck" $(RAM_WRITE_GATE_DIR)/$(1)/tcu_ram64x64_stuck.sv \
	    && grep -q "tcu_clock_gate_stuck u_write_gate" $(RAM_WRITE_GATE_DIR)/$(1)/tcu_ram64x64_stuck.sv \
	    || { echo "formal-ram_write_gate: a substitution in the copies of $(1) was not made"; exit 1; }
endef

# Write gate enable stuck at 1, as in the mutant
formal-ram_write_gate:
	$(call ram_write_gate_copies,stuck,1'b1)
	$(call formal_tasks,ram_write_gate,$(RAM_WRITE_GATE_DIR)/stuck_prove,300,RAM_WRITE_GATE_STUCK=$(RAM_WRITE_GATE_DIR)/stuck,$(RAM_WRITE_GATE_SBY),,pass)

# ----------------------------------------------------------------------------
# Fault
# ----------------------------------------------------------------------------
# Write gate enable stuck at 0, so the copy never writes. The proof must fail
# on the tracked word, with a trace.
formal-ram_write_gate-fault:
	$(call ram_write_gate_copies,fault,1'b0)
	$(call formal_tasks,ram_write_gate,$(RAM_WRITE_GATE_DIR)/fault_prove,300,RAM_WRITE_GATE_STUCK=$(RAM_WRITE_GATE_DIR)/fault,$(RAM_WRITE_GATE_SBY),,fail)
	@grep -q "failed assertion .*tracked_word_equal" $(RAM_WRITE_GATE_DIR)/fault_prove.log \
	    && [ -s $(RAM_WRITE_GATE_DIR)/fault_prove/engine_0/trace.vcd ] \
	    || { echo "formal-ram_write_gate-fault: no trace of a lost write was found"; exit 1; }
