# ============================================================================
# ram_write_phase.mk : proofs of the write gate on the inverted clock
# ============================================================================

RAM_WRITE_PHASE_DIR      := $(or $(BUILD),build)/formal/ram_write_phase
RAM_WRITE_PHASE_SBY      := tests/formal/ram_write_phase/ram_write_phase.sby
RAM_WRITE_PHASE_UNIT_SBY := tests/formal/ram_write_phase/ram_write_phase_unit.sby
RAM_WRITE_PHASE_RTL      := rtl/part/tcu_srcbuf.sv
RAM_WRITE_PHASE_INVERTED := $(RAM_WRITE_PHASE_DIR)/inverted

.PHONY: formal-ram_write_phase formal-ram_write_phase-fault

# The source buffer's cover task takes about four minutes
LONG_PROOFS += ram_write_phase

# ----------------------------------------------------------------------------
# Mutated copies
# ----------------------------------------------------------------------------
# The clock gate on the inverted clock, and the register file wrapper whose
# write gate is that copy
define ram_write_phase_copies
	@rm -rf $(RAM_WRITE_PHASE_INVERTED)
	@mkdir -p $(RAM_WRITE_PHASE_INVERTED)
	@sed "s/^module tcu_clock_gate (/module tcu_clock_gate_inverted (/; s/\.CLK  (clk)/.CLK  (!clk)/" \
	    rtl/lib/tcu_clock_gate.sv > $(RAM_WRITE_PHASE_INVERTED)/tcu_clock_gate_inverted.sv
	@sed "s/^module tcu_ram64x64 (/module tcu_ram64x64_inverted (/; s/^  tcu_clock_gate u_write_gate (/  tcu_clock_gate_inverted u_write_gate (/" \
	    rtl/lib/tcu_ram64x64.sv > $(RAM_WRITE_PHASE_INVERTED)/tcu_ram64x64_inverted.sv
	@grep -q "module tcu_clock_gate_inverted" $(RAM_WRITE_PHASE_INVERTED)/tcu_clock_gate_inverted.sv \
	    && grep -q "\.CLK  (!clk)" $(RAM_WRITE_PHASE_INVERTED)/tcu_clock_gate_inverted.sv \
	    && grep -q "module tcu_ram64x64_inverted" $(RAM_WRITE_PHASE_INVERTED)/tcu_ram64x64_inverted.sv \
	    && grep -q "tcu_clock_gate_inverted u_write_gate" $(RAM_WRITE_PHASE_INVERTED)/tcu_ram64x64_inverted.sv \
	    || { echo "formal-ram_write_phase: a substitution in the inverted copies was not made"; exit 1; }
endef

# Premise on the source buffer, then the register file unit under it
formal-ram_write_phase:
	$(call formal_tasks,ram_write_phase,$(RAM_WRITE_PHASE_DIR)/srcbuf,480,RAM_WRITE_PHASE_SRCBUF=$(RAM_WRITE_PHASE_RTL) RAM_WRITE_PHASE_INVERTED=$(RAM_WRITE_PHASE_INVERTED),$(RAM_WRITE_PHASE_SBY),prove cover,pass)
	@grep -q "reached cover statement .*full_turn" $(RAM_WRITE_PHASE_DIR)/srcbuf.log \
	    && grep -q "reached cover statement .*buffer_full" $(RAM_WRITE_PHASE_DIR)/srcbuf.log \
	    || { echo "formal-ram_write_phase: a full buffer was not reached"; exit 1; }
	$(call ram_write_phase_copies)
	$(call formal_tasks,ram_write_phase,$(RAM_WRITE_PHASE_DIR)/unit,480,RAM_WRITE_PHASE_SRCBUF=$(RAM_WRITE_PHASE_RTL) RAM_WRITE_PHASE_INVERTED=$(RAM_WRITE_PHASE_INVERTED),$(RAM_WRITE_PHASE_UNIT_SBY),prove,pass)

# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------
# A copy of the buffer that reads ahead at the next read pointer must fail
# the premise. The unit without the premise must show a read of the early
# write.
formal-ram_write_phase-fault:
	@mkdir -p $(RAM_WRITE_PHASE_DIR)/rtl_fault
	@sed "s/\.read_address  (read_pointer\[5:0\])/.read_address  (read_next[5:0])/" \
	    $(RAM_WRITE_PHASE_RTL) > $(RAM_WRITE_PHASE_DIR)/rtl_fault/tcu_srcbuf.sv
	@! cmp -s $(RAM_WRITE_PHASE_RTL) $(RAM_WRITE_PHASE_DIR)/rtl_fault/tcu_srcbuf.sv \
	    || { echo "formal-ram_write_phase-fault: the read address was not found"; exit 1; }
	$(call formal_tasks,ram_write_phase,$(RAM_WRITE_PHASE_DIR)/fault,480,RAM_WRITE_PHASE_SRCBUF=$(RAM_WRITE_PHASE_DIR)/rtl_fault/tcu_srcbuf.sv RAM_WRITE_PHASE_INVERTED=$(RAM_WRITE_PHASE_INVERTED),$(RAM_WRITE_PHASE_SBY),prove,fail)
	@grep -q "failed assertion .*no_same_word" $(RAM_WRITE_PHASE_DIR)/fault.log \
	    && [ -s $(RAM_WRITE_PHASE_DIR)/fault_prove/engine_0/trace.vcd ] \
	    || { echo "formal-ram_write_phase-fault: no trace of a same-word access was found"; exit 1; }
	$(call ram_write_phase_copies)
	$(call formal_tasks,ram_write_phase,$(RAM_WRITE_PHASE_DIR)/unit_fault,480,RAM_WRITE_PHASE_SRCBUF=$(RAM_WRITE_PHASE_RTL) RAM_WRITE_PHASE_INVERTED=$(RAM_WRITE_PHASE_INVERTED),$(RAM_WRITE_PHASE_UNIT_SBY),same_word,fail)
	@grep -q "failed assertion .*read_data_equal" $(RAM_WRITE_PHASE_DIR)/unit_fault.log \
	    && [ -s $(RAM_WRITE_PHASE_DIR)/unit_fault_same_word/engine_0/trace.vcd ] \
	    || { echo "formal-ram_write_phase-fault: no trace of a read of the early write was found"; exit 1; }
