# ============================================================================
# ram_write_phase.mk : proofs of the write gate on the inverted clock
# ============================================================================

RAM_WRITE_PHASE_DIR      := $(or $(BUILD),build)/formal/ram_write_phase
RAM_WRITE_PHASE_SBY      := tests/formal/ram_write_phase/ram_write_phase.sby
RAM_WRITE_PHASE_UNIT_SBY := tests/formal/ram_write_phase/ram_write_phase_unit.sby
RAM_WRITE_PHASE_RTL      := rtl/part/tcu_srcbuf.sv
RAM_WRITE_PHASE_INVERTED := $(RAM_WRITE_PHASE_DIR)/inverted
RAM_WRITE_PHASE_RUN      := timeout 480 sby -f -j 2

.PHONY: formal-ram_write_phase formal-ram_write_phase-fault

# ----------------------------------------------------------------------------
# Proof runs
# ----------------------------------------------------------------------------
# Runs the tasks $(4) of $(2) on the source buffer $(3), each in
# $(RAM_WRITE_PHASE_DIR)/$(1)_<task>. The run must end as $(5): pass needs
# exit 0 and PASS in the status of every task, fail needs FAIL in every one.
# A time-out, a crash or a missing status is neither.
define ram_write_phase_run
	@rm -rf $(RAM_WRITE_PHASE_DIR)/$(1) $(RAM_WRITE_PHASE_DIR)/$(1)_*
	@mkdir -p $(RAM_WRITE_PHASE_DIR)
	@RAM_WRITE_PHASE_SRCBUF=$(3) RAM_WRITE_PHASE_INVERTED=$(RAM_WRITE_PHASE_INVERTED) \
	    $(RAM_WRITE_PHASE_RUN) --prefix $(RAM_WRITE_PHASE_DIR)/$(1) $(2) $(4) \
	    > $(RAM_WRITE_PHASE_DIR)/$(1).log 2>&1 && status=0 || status=$$?; \
	    grep -E "summary: +(successful|reached|failed|counterexample)|DONE" $(RAM_WRITE_PHASE_DIR)/$(1).log || true; \
	    tasks=0; passed=0; failed=0; \
	    for task in $(4); do \
	      result=$$(cat $(RAM_WRITE_PHASE_DIR)/$(1)_$$task/status 2>/dev/null || echo MISSING); \
	      echo "formal-ram_write_phase: $(1) $$task $$result"; \
	      tasks=$$((tasks + 1)); \
	      case "$$result" in PASS*) passed=$$((passed + 1)) ;; FAIL*) failed=$$((failed + 1)) ;; esac; \
	    done; \
	    verdict=unknown; \
	    [ $$status -eq 0 ] && [ $$passed -eq $$tasks ] && verdict=pass; \
	    [ $$status -ne 0 ] && [ $$failed -eq $$tasks ] && verdict=fail; \
	    echo "formal-ram_write_phase: $(1), exit $$status, $$verdict"; \
	    [ $$verdict = $(5) ] || { tail -20 $(RAM_WRITE_PHASE_DIR)/$(1).log; echo "formal-ram_write_phase: $(1) did not $(5)"; exit 1; }
endef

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
	$(call ram_write_phase_run,srcbuf,$(RAM_WRITE_PHASE_SBY),$(RAM_WRITE_PHASE_RTL),prove cover,pass)
	@grep -q "reached cover statement .*full_turn" $(RAM_WRITE_PHASE_DIR)/srcbuf.log \
	    && grep -q "reached cover statement .*buffer_full" $(RAM_WRITE_PHASE_DIR)/srcbuf.log \
	    || { echo "formal-ram_write_phase: a full buffer was not reached"; exit 1; }
	$(call ram_write_phase_copies)
	$(call ram_write_phase_run,unit,$(RAM_WRITE_PHASE_UNIT_SBY),$(RAM_WRITE_PHASE_RTL),prove,pass)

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
	$(call ram_write_phase_run,fault,$(RAM_WRITE_PHASE_SBY),$(RAM_WRITE_PHASE_DIR)/rtl_fault/tcu_srcbuf.sv,prove,fail)
	@grep -q "failed assertion .*no_same_word" $(RAM_WRITE_PHASE_DIR)/fault.log \
	    && [ -s $(RAM_WRITE_PHASE_DIR)/fault_prove/engine_0/trace.vcd ] \
	    || { echo "formal-ram_write_phase-fault: no trace of a same-word access was found"; exit 1; }
	$(call ram_write_phase_copies)
	$(call ram_write_phase_run,unit_fault,$(RAM_WRITE_PHASE_UNIT_SBY),$(RAM_WRITE_PHASE_RTL),same_word,fail)
	@grep -q "failed assertion .*read_data_equal" $(RAM_WRITE_PHASE_DIR)/unit_fault.log \
	    && [ -s $(RAM_WRITE_PHASE_DIR)/unit_fault_same_word/engine_0/trace.vcd ] \
	    || { echo "formal-ram_write_phase-fault: no trace of a read of the early write was found"; exit 1; }
