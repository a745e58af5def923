# ============================================================================
# gating.mk : bench runs against planted clock gate faults
# ============================================================================

GATING_DIR     := $(or $(BUILD),build)/gating_faults
GATING_PATCHES  = $(sort $(wildcard tests/faults/gating/*.patch))
GATING_NAMES    = $(basename $(notdir $(GATING_PATCHES)))

.PHONY: bench-gating-faults

# ----------------------------------------------------------------------------
# One fault
# ----------------------------------------------------------------------------
# NAME.run holds the run, as listed in the bench's runs, on its first line
# and the message of the check that must catch it on its second. The patch
# goes on a copy of rtl/ and must apply exactly and change it. The run on
# the copy must stop at that message without a BENCH PASS. A build error, a
# crash or another message first fails the target.
define gating_rules
$(GATING_DIR)/$(1)/result: tests/faults/gating/$(1).patch tests/faults/gating/$(1).run $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_FILES) $(BENCH_RUNS)
	@rm -rf $(GATING_DIR)/$(1)
	@mkdir -p $(GATING_DIR)/$(1)
	@cp -R rtl $(GATING_DIR)/$(1)/
	@patch -p1 -d $(GATING_DIR)/$(1) --batch --forward --fuzz=0 --no-backup-if-mismatch \
	    < tests/faults/gating/$(1).patch > $(GATING_DIR)/$(1)/patch.log 2>&1 \
	    || { cat $(GATING_DIR)/$(1)/patch.log; echo "fault $(1): the patch does not apply"; exit 1; }
	@! diff -rq rtl $(GATING_DIR)/$(1)/rtl > /dev/null \
	    || { echo "fault $(1): the patch left rtl/ unchanged"; exit 1; }
	@verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	    --x-initial unique --x-assign unique -j $(BENCH_JOBS) -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --top-module tcu_tb \
	    --Mdir $(GATING_DIR)/$(1)/obj -o tcu_tb \
	    $(patsubst rtl/%,$(GATING_DIR)/$(1)/rtl/%,$(BENCH_RTL) $(BENCH_MODELS)) $(BENCH_FILES) -v $(BENCH_CELLS) \
	    > $(GATING_DIR)/$(1)/build.log 2>&1 || { tail -20 $(GATING_DIR)/$(1)/build.log; exit 1; }
	@arguments=$$$$(sed -n 1p tests/faults/gating/$(1).run); \
	message=$$$$(sed -n 2p tests/faults/gating/$(1).run); \
	[ -n "$$$$message" ] || { echo "fault $(1): no message on the second line of $(1).run"; exit 1; }; \
	number=$$$$(grep -v '^ *$$$$' $(BENCH_RUNS) | grep -nxF -- "$$$$arguments" | cut -d: -f1 || true); \
	[ -n "$$$$number" ] || { echo "fault $(1): '$$$$arguments' is not a run of $(BENCH_RUNS)"; exit 1; }; \
	log=$(GATING_DIR)/$(1)/run.log; \
	$(GATING_DIR)/$(1)/obj/tcu_tb $(BENCH_START) +verilator+seed+$$$$number $$$$arguments +period_ns=$(BENCH_PERIOD) \
	    > $$$$log 2>&1 || true; \
	first=$$$$(grep -m 1 -F '%Error' $$$$log || true); \
	seconds=$$$$(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' $$$$log); \
	printf 'fault %-22s %-24s %s s\n    %s\n' "$(1)" "$$$$arguments" "$$$${seconds:--}" "$$$${first:-no error}"; \
	! grep -q '^BENCH PASS' $$$$log || { echo "fault $(1): the run passed"; exit 1; }; \
	echo "$$$$first" | grep -q -- '%Error.*Assertion failed' && echo "$$$$first" | grep -qF -- "$$$$message" \
	    || { tail -5 $$$$log; echo "fault $(1): the run did not stop at '$$$$message'"; exit 1; }
	@echo caught > $$@
endef

$(foreach name,$(GATING_NAMES),$(eval $(call gating_rules,$(name))))

# ----------------------------------------------------------------------------
# Every fault
# ----------------------------------------------------------------------------
# Each fault is tried even after a failure, one at a time, and the target
# fails if any was not caught by its own check.
bench-gating-faults:
	@[ -n "$(GATING_NAMES)" ] || { echo "bench-gating-faults: no patch in tests/faults/gating"; exit 1; }
	@$(MAKE) --no-print-directory -k -j 1 $(foreach name,$(GATING_NAMES),$(GATING_DIR)/$(name)/result)
