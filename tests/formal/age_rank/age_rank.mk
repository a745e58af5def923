# ============================================================================
# age_rank.mk : proof of the eight-way pick in the age state
# ============================================================================

AGE_RANK_DIR := $(or $(BUILD),build)/formal/age_rank
AGE_RANK_SBY := tests/formal/age_rank/age_rank.sby
AGE_RANK_RTL := rtl/part/tcu_pick8.sv

.PHONY: formal-age_rank formal-age_rank-fault

formal-age_rank:
	$(call formal_tasks,age_rank,$(AGE_RANK_DIR)/proof,120,AGE_RANK_PICK=$(AGE_RANK_RTL),$(AGE_RANK_SBY),winner order key cover,pass)

# ----------------------------------------------------------------------------
# Fault
# ----------------------------------------------------------------------------
# The age state keeps the window compare, as release 1.1 did. Three stamps
# spread around the window then leave no winner, and a young stamp can win
# over an old one, so both tasks must fail with a trace. The term of win[3]
# that reads offer_valid[5], stuck at 0 as in the partition's draw, must
# also leave an offer without a winner.
formal-age_rank-fault:
	@mkdir -p $(AGE_RANK_DIR)/window_rtl
	@sed -e 's/end else if (age_state) begin/end else if (1'"'"'b0) begin/' \
	    $(AGE_RANK_RTL) > $(AGE_RANK_DIR)/window_rtl/tcu_pick8.sv
	@[ $$(diff $(AGE_RANK_RTL) $(AGE_RANK_DIR)/window_rtl/tcu_pick8.sv | grep -c '^>') -eq 1 ] \
	    || { echo "formal-age_rank-fault: the age compare of tcu_pick8 was not found"; exit 1; }
	$(call formal_tasks,age_rank,$(AGE_RANK_DIR)/fault,120,AGE_RANK_PICK=$(AGE_RANK_DIR)/window_rtl/tcu_pick8.sv,$(AGE_RANK_SBY),winner order,fail)
	@grep -q "failed assertion age_rank_check.winner_when_offered" $(AGE_RANK_DIR)/fault.log \
	    && [ -s $(AGE_RANK_DIR)/fault_winner/engine_0/trace.vcd ] \
	    || { echo "formal-age_rank-fault: no trace of a pick without a winner was found"; exit 1; }
	@grep -q "failed assertion .*oldest_first" $(AGE_RANK_DIR)/fault.log \
	    && ls $(AGE_RANK_DIR)/fault_order/engine_0/*.vcd > /dev/null \
	    || { echo "formal-age_rank-fault: no trace of a young stamp ahead of an old one was found"; exit 1; }
	@mkdir -p $(AGE_RANK_DIR)/survivor_rtl
	@sed -e 's/win\[i\] = win\[i\] & (~offer_valid\[j\] | beats\[i\]\[j\]);/win[i] = win[i] \& (((i == 3 \&\& j == 5) ? 1'"'"'b0 : ~offer_valid[j]) | beats[i][j]);/' \
	    $(AGE_RANK_RTL) > $(AGE_RANK_DIR)/survivor_rtl/tcu_pick8.sv
	@[ $$(diff $(AGE_RANK_RTL) $(AGE_RANK_DIR)/survivor_rtl/tcu_pick8.sv | grep -c '^>') -eq 1 ] \
	    || { echo "formal-age_rank-fault: the win term of tcu_pick8 was not found"; exit 1; }
	$(call formal_tasks,age_rank,$(AGE_RANK_DIR)/survivor,120,AGE_RANK_PICK=$(AGE_RANK_DIR)/survivor_rtl/tcu_pick8.sv,$(AGE_RANK_SBY),winner,fail)
	@grep -q "failed assertion age_rank_check.winner_when_offered" $(AGE_RANK_DIR)/survivor.log \
	    && [ -s $(AGE_RANK_DIR)/survivor_winner/engine_0/trace.vcd ] \
	    || { echo "formal-age_rank-fault: no trace of the draw's survivor without a winner was found"; exit 1; }
