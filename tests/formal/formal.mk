# ============================================================================
# formal.mk : proofs of mutants that no port sequence shows
# ============================================================================

MUTANT_PROOFS := $(notdir $(patsubst %/,%,$(dir $(wildcard tests/formal/*/*.mk))))

include $(wildcard tests/formal/*/*.mk)

.PHONY: mutant-proofs

# Each proof must pass and its planted fault must fail it. Every one is run
# even after a failure, and the target fails if any did not end as expected.
mutant-proofs:
	@[ -n "$(MUTANT_PROOFS)" ] || { echo "mutant-proofs: no proof in tests/formal"; exit 1; }
	@status=0; \
	for name in $(MUTANT_PROOFS); do \
	  $(MAKE) --no-print-directory formal-$$name formal-$$name-fault || status=1; \
	done; \
	exit $$status
