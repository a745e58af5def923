# ============================================================================
# model.mk : Murphi models of the ordering protocol
# ============================================================================

MODEL_SOURCE  := model
MODEL_BUILD   := build/model
MODELS        := credit_link pick_pipeline
MODEL_THREADS := 4
MODEL_TIMEOUT := 300

RUMUR         := rumur
RUMUR_FLAGS   := --threads $(MODEL_THREADS) --pack-state off \
                 --deadlock-detection off
MODEL_CC      := cc
MODEL_CFLAGS  := -O2 -mcx16

.PHONY: model $(MODELS:%=model-%)

model: $(MODELS:%=model-%)

# Verifiers
$(MODEL_BUILD)/%.c: $(MODEL_SOURCE)/%.m
	@mkdir -p $(MODEL_BUILD)
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# Runs
# A verifier that finds an error, leaves a cover unhit or runs out of time
# exits non-zero, so the target fails.
$(MODELS:%=model-%): model-%: $(MODEL_BUILD)/%
	@echo "model $*"
	@timeout $(MODEL_TIMEOUT) $< > $(MODEL_BUILD)/$*.log 2>&1 \
	  || { tail -n 60 $(MODEL_BUILD)/$*.log; echo "model $* FAILED"; exit 1; }
	@grep -E 'cover|states,|No error' $(MODEL_BUILD)/$*.log
