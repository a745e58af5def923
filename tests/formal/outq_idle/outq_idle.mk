# ============================================================================
# outq_idle.mk : proof of the output queue's idle term
# ============================================================================

OUTQ_IDLE_DIR := $(or $(BUILD),build)/formal/outq_idle
OUTQ_IDLE_SBY := tests/formal/outq_idle/outq_idle.sby
OUTQ_IDLE_RTL := rtl/part/tcu_outq.sv
OUTQ_IDLE_RUN := timeout 300 sby -f -j 2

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

# ----------------------------------------------------------------------------
# Proof run
# ----------------------------------------------------------------------------
# Runs the proof of $(2) against the original in $(OUTQ_IDLE_DIR)/$(1). The
# run must end as $(3): pass needs exit 0 and PASS in the status, fail needs
# FAIL. A time-out, a crash or a missing status is neither.
define outq_idle_run
	@rm -rf $(OUTQ_IDLE_DIR)/$(1)
	@OUTQ_ORIGINAL=$(OUTQ_IDLE_RTL) OUTQ_REDUCED=$(OUTQ_IDLE_DIR)/rtl/$(2) \
	    $(OUTQ_IDLE_RUN) --prefix $(OUTQ_IDLE_DIR)/$(1) $(OUTQ_IDLE_SBY) \
	    > $(OUTQ_IDLE_DIR)/$(1).log 2>&1 && status=0 || status=$$?; \
	    grep -E "summary: +(engine|failed)|DONE" $(OUTQ_IDLE_DIR)/$(1).log || true; \
	    result=$$(cat $(OUTQ_IDLE_DIR)/$(1)/status 2>/dev/null || echo MISSING); \
	    verdict=unknown; \
	    [ $$status -eq 0 ] && case "$$result" in PASS*) verdict=pass ;; esac; \
	    [ $$status -ne 0 ] && case "$$result" in FAIL*) verdict=fail ;; esac; \
	    echo "formal-outq_idle: $(1) on $(2), exit $$status, $$result, $$verdict"; \
	    [ $$verdict = $(3) ] || { tail -20 $(OUTQ_IDLE_DIR)/$(1).log; echo "formal-outq_idle: $(1) did not $(3)"; exit 1; }
endef

# The empty-queue term is implied by the credit term
formal-outq_idle:
	$(call outq_idle_copy,tcu_outq_reduced.sv,~held_view \& ~taking_part_view \& )
	$(call outq_idle_run,reduced,tcu_outq_reduced.sv,pass)

# ----------------------------------------------------------------------------
# Fault
# ----------------------------------------------------------------------------
# The copy also drops ~held_view, which a free held_view input shows at once.
# The proof must fail on the idle comparison, with a trace.
formal-outq_idle-fault:
	$(call outq_idle_copy,tcu_outq_fault.sv,~taking_part_view \& )
	$(call outq_idle_run,fault,tcu_outq_fault.sv,fail)
	@grep -q "failed assertion .*idle_equal" $(OUTQ_IDLE_DIR)/fault.log \
	    && [ -s $(OUTQ_IDLE_DIR)/fault/engine_0/trace.vcd ] \
	    || { echo "formal-outq_idle-fault: no trace of the idle reports parting was found"; exit 1; }
