# ============================================================================
# regs_meet.mk : proofs of register accesses that meet a hardware update
# ============================================================================

REGS_MEET_DIR := $(or $(BUILD),build)/formal/regs_meet
REGS_MEET_SBY := tests/formal/regs_meet/regs_meet.sby
REGS_MEET_RTL := rtl/top/tcu_regs.sv

.PHONY: formal-regs_meet formal-regs_meet-fault

formal-regs_meet:
	$(call formal_tasks,regs_meet,$(REGS_MEET_DIR)/proof,600,REGS_MEET_RTL=$(REGS_MEET_RTL),$(REGS_MEET_SBY),proof cover,pass)

# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------
# The clear wins over a set in the same cycle, for the three STATUS flags
# and LATE_SOURCES.
REGS_MEET_CLEAR_SED   := s/<= (\([a-z_]*\) & \([!~][a-z_]*\(\[[0-9]\]\)*\)) | \(.*\);$$/<= (\1 | \4) \& \2;/
REGS_MEET_CLEAR_LINES := 4
REGS_MEET_CLEAR_FAILS := g_status_clear[0].status_set_wins g_status_clear[1].status_set_wins
REGS_MEET_CLEAR_FAILS += g_status_clear[2].status_set_wins .sources_set_wins

# A read returns RECORDS and DISCARDS after the increment
REGS_MEET_COUNTER_SED   := s/read_value = records;/read_value = records + 32'"'"'(record_write);/; s/read_value = discards;/read_value = discards + 32'"'"'(discard_total);/
REGS_MEET_COUNTER_LINES := 2
REGS_MEET_COUNTER_FAILS := .records_read_before_increment .discards_read_before_increment

# A read returns the three STATUS flags and LATE_SOURCES after the set
REGS_MEET_FLAG_SED   := s/age_state, age_flag, order_flag, late_flag}/age_state, age_flag | age_event, order_flag | order_event, late_flag | (|late_q)}/; s/read_value = late_sources;/read_value = late_sources | late_q;/
REGS_MEET_FLAG_LINES := 2
REGS_MEET_FLAG_FAILS := g_status_read[0].status_read_before_set g_status_read[1].status_read_before_set
REGS_MEET_FLAG_FAILS += g_status_read[2].status_read_before_set .sources_read_before_set

# Each copy is made by its sed script, which must change the number of
# lines given, and the proof must fail every assertion listed for it, with
# a trace. The names are matched as plain text, with globbing off for the
# brackets. $(1) is the copy's name and $(2) the prefix of its variables.
define regs_meet_fault
	@mkdir -p $(REGS_MEET_DIR)/$(1)_rtl
	@sed -e '$($(2)_SED)' $(REGS_MEET_RTL) > $(REGS_MEET_DIR)/$(1)_rtl/tcu_regs.sv
	@[ $$(diff $(REGS_MEET_RTL) $(REGS_MEET_DIR)/$(1)_rtl/tcu_regs.sv | grep -c '^>') -eq $($(2)_LINES) ] \
	    || { echo "formal-regs_meet-fault: the lines of the $(1) fault were not all found"; exit 1; }
	$(call formal_tasks,regs_meet,$(REGS_MEET_DIR)/$(1),600,REGS_MEET_RTL=$(REGS_MEET_DIR)/$(1)_rtl/tcu_regs.sv,$(REGS_MEET_SBY),fault,fail)
	@set -f; \
	for assertion in $($(2)_FAILS); do \
	  grep "failed assertion" $(REGS_MEET_DIR)/$(1).log | grep -qF "$$assertion" \
	      || { echo "formal-regs_meet-fault: the $(1) fault did not fail $$assertion"; exit 1; }; \
	done
	@[ -n "$$(find $(REGS_MEET_DIR)/$(1)_fault/engine_0 -name 'trace*.vcd' -size +0)" ] \
	    || { echo "formal-regs_meet-fault: the $(1) fault left no trace"; exit 1; }
endef

formal-regs_meet-fault:
	$(call regs_meet_fault,clear,REGS_MEET_CLEAR)
	$(call regs_meet_fault,counter,REGS_MEET_COUNTER)
	$(call regs_meet_fault,flag,REGS_MEET_FLAG)
