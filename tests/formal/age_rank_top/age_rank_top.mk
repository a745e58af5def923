# ============================================================================
# age_rank_top.mk : proof of the four-way pick in the age state
# ============================================================================

AGE_RANK_TOP_DIR := $(or $(BUILD),build)/formal/age_rank_top
AGE_RANK_TOP_SBY := tests/formal/age_rank_top/age_rank_top.sby
AGE_RANK_TOP_RTL := rtl/top/tcu_pick4.sv

.PHONY: formal-age_rank_top formal-age_rank_top-fault

formal-age_rank_top:
	$(call formal_tasks,age_rank_top,$(AGE_RANK_TOP_DIR)/proof,300,AGE_RANK_TOP_PICK=$(AGE_RANK_TOP_RTL),$(AGE_RANK_TOP_SBY),winner order cover,pass)

# ----------------------------------------------------------------------------
# Fault
# ----------------------------------------------------------------------------
# The age state keeps the window compare, as release 1.1 did. Three heads
# spread around the window then leave no winner, and a young head can win
# over an old one, so both tasks must fail with a trace.
formal-age_rank_top-fault:
	@mkdir -p $(AGE_RANK_TOP_DIR)/window_rtl
	@sed -e 's/^        if (age_state) begin/        if (1'"'"'b0) begin/' \
	    $(AGE_RANK_TOP_RTL) > $(AGE_RANK_TOP_DIR)/window_rtl/tcu_pick4.sv
	@[ $$(diff $(AGE_RANK_TOP_RTL) $(AGE_RANK_TOP_DIR)/window_rtl/tcu_pick4.sv | grep -c '^>') -eq 1 ] \
	    || { echo "formal-age_rank_top-fault: the age compare of tcu_pick4 was not found"; exit 1; }
	$(call formal_tasks,age_rank_top,$(AGE_RANK_TOP_DIR)/fault,300,AGE_RANK_TOP_PICK=$(AGE_RANK_TOP_DIR)/window_rtl/tcu_pick4.sv,$(AGE_RANK_TOP_SBY),winner order,fail)
	@grep -q "failed assertion age_rank_top_check.winner_when_offered" $(AGE_RANK_TOP_DIR)/fault.log \
	    && [ -s $(AGE_RANK_TOP_DIR)/fault_winner/engine_0/trace.vcd ] \
	    || { echo "formal-age_rank_top-fault: no trace of a pick without a winner was found"; exit 1; }
	@grep -q "failed assertion .*oldest_first" $(AGE_RANK_TOP_DIR)/fault.log \
	    && ls $(AGE_RANK_TOP_DIR)/fault_order/engine_0/*.vcd > /dev/null \
	    || { echo "formal-age_rank_top-fault: no trace of a young head ahead of an old one was found"; exit 1; }
