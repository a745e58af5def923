# ============================================================================
# formal.mk : proof runs for CI and for sign-off
# ============================================================================

# A proof that takes more than a minute adds its name to LONG_PROOFS in its
# own .mk. Those run at sign-off, the others in CI.
FORMAL_PROOFS := $(notdir $(patsubst %/,%,$(dir $(wildcard tests/formal/*/*.mk))))
LONG_PROOFS   :=

# ----------------------------------------------------------------------------
# Proof run
# ----------------------------------------------------------------------------
# Runs the tasks $(6) of $(5) with the settings $(4) ahead of the command and
# a time-out of $(3) seconds, each in $(2)_<task>, or in $(2) when the file
# has no tasks, with the log in $(2).log. $(1) names the proof in messages.
# The run must end as $(7): pass needs exit 0 and PASS in the status of every
# task, fail needs FAIL in every one. A time-out, a crash or a missing status
# is neither.
define formal_tasks
	@rm -rf $(2) $(2).log $(addprefix $(2)_,$(6))
	@mkdir -p $(dir $(2))
	@$(4) timeout $(3) sby -f -j 2 --prefix $(2) $(5) $(6) > $(2).log 2>&1 && status=0 || status=$$?; \
	    grep -E "summary: +(successful|reached|failed|counterexample)|DONE" $(2).log || true; \
	    folders=""; \
	    for task in $(6); do folders="$$folders $(2)_$$task"; done; \
	    [ -n "$(strip $(6))" ] || folders=$(2); \
	    tasks=0; passed=0; failed=0; \
	    for folder in $$folders; do \
	      result=$$(cat $$folder/status 2>/dev/null || echo MISSING); \
	      echo "formal-$(1): $$(basename $$folder) $$result"; \
	      tasks=$$((tasks + 1)); \
	      case "$$result" in PASS*) passed=$$((passed + 1)) ;; FAIL*) failed=$$((failed + 1)) ;; esac; \
	    done; \
	    verdict=unknown; \
	    [ $$status -eq 0 ] && [ $$passed -eq $$tasks ] && verdict=pass; \
	    [ $$status -ne 0 ] && [ $$failed -eq $$tasks ] && verdict=fail; \
	    echo "formal-$(1): $(notdir $(2)), exit $$status, $$verdict"; \
	    [ $$verdict = $(7) ] || { tail -20 $(2).log; echo "formal-$(1): $(notdir $(2)) did not $(7)"; exit 1; }
endef

# ----------------------------------------------------------------------------
# Release 1.1 copies
# ----------------------------------------------------------------------------
# Writes module $(1) of release 1.1, from the file $(2), to $(3) under the
# name $(1)_release. The copy is taken from the history, so a clone that
# lacks release 1.1 stops here instead of comparing with nothing.
RELEASE_1_1 := bfa26082c25325a67021fea5ff9233f06a13d942

define release_copy
	@rm -f $(3)
	@mkdir -p $(dir $(3))
	@git cat-file -e $(RELEASE_1_1):$(2) 2> /dev/null \
	    || { echo "formal: $(2) of release 1.1 (commit $(RELEASE_1_1)) is not in this clone"; exit 1; }
	@git show $(RELEASE_1_1):$(2) | sed -e 's/^module $(1) (/module $(1)_release (/' > $(3)
	@[ $$(grep -c '^module $(1)_release (' $(3)) -eq 1 ] \
	    || { echo "formal: the module line of $(1) was not found in release 1.1"; exit 1; }
endef

# ----------------------------------------------------------------------------
# Release 1.3 copies
# ----------------------------------------------------------------------------
# Writes module $(1) of release 1.3, from the file $(2), to $(3) under the
# name $(1)_release_1_3, as the release 1.1 copies are written.
RELEASE_1_3 := 3d59713c6a0476817f50808afc17d1b211b0c4f4

define release_1_3_copy
	@rm -f $(3)
	@mkdir -p $(dir $(3))
	@git cat-file -e $(RELEASE_1_3):$(2) 2> /dev/null \
	    || { echo "formal: $(2) of release 1.3 (commit $(RELEASE_1_3)) is not in this clone"; exit 1; }
	@git show $(RELEASE_1_3):$(2) | sed -e 's/^module $(1) \([(#]\)/module $(1)_release_1_3 \1/' > $(3)
	@[ $$(grep -c '^module $(1)_release_1_3 [(#]' $(3)) -eq 1 ] \
	    || { echo "formal: the module line of $(1) was not found in release 1.3"; exit 1; }
endef

include $(wildcard tests/formal/*/*.mk)

.PHONY: mutant-proofs long-proofs

MUTANT_PROOFS = $(filter-out $(LONG_PROOFS),$(FORMAL_PROOFS))

# Each proof of $(1) must pass and its planted fault must fail it. Every one
# is run even after a failure, and the target fails if any did not end as
# expected.
define formal_set
	@[ -n "$(strip $(1))" ] || { echo "$@: no proof in tests/formal"; exit 1; }
	@status=0; \
	for name in $(1); do \
	  $(MAKE) --no-print-directory formal-$$name formal-$$name-fault || status=1; \
	done; \
	exit $$status
endef

mutant-proofs:
	$(call formal_set,$(MUTANT_PROOFS))

long-proofs:
	$(call formal_set,$(LONG_PROOFS))
