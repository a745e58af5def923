# ============================================================================
# mutants.mk : bench runs against mutants applied by hand
# ============================================================================

MUTANT_DIR     := $(or $(BUILD),build)/mutants
MUTANT_PATCHES  = $(sort $(wildcard tests/mutants/*.patch))
MUTANT_NAMES    = $(basename $(notdir $(MUTANT_PATCHES)))
MUTANT_BENCH   ?= $(BENCH_FILES)

.PHONY: mutant-runs

# ----------------------------------------------------------------------------
# One mutant
# ----------------------------------------------------------------------------
# The patch goes on a copy of rtl/ and must change it. The bench is built on
# the copy, and the run named in NAME.run, with the seed that the run has in
# the bench's list, must end in BENCH FAIL there and in BENCH PASS on the
# plain RTL. A build error, a crash or a missing verdict fails the target.
define mutant_rules
$(MUTANT_DIR)/$(1)/result: tests/mutants/$(1).patch tests/mutants/$(1).run $(BENCH_RTL) $(BENCH_MODELS) $(MUTANT_BENCH) $(BENCH_RUNS) $(BENCH_PROGRAM)
	@rm -rf $(MUTANT_DIR)/$(1)
	@mkdir -p $(MUTANT_DIR)/$(1)
	@cp -R rtl $(MUTANT_DIR)/$(1)/
	@patch -p1 -d $(MUTANT_DIR)/$(1) --batch --forward --fuzz=0 --no-backup-if-mismatch \
	    < tests/mutants/$(1).patch > $(MUTANT_DIR)/$(1)/patch.log
	@! diff -rq rtl $(MUTANT_DIR)/$(1)/rtl > /dev/null \
	    || { echo "mutant $(1): the patch left rtl/ unchanged"; exit 1; }
	@verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	    --x-initial unique --x-assign unique -j $(BENCH_JOBS) -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --top-module tcu_tb \
	    --Mdir $(MUTANT_DIR)/$(1)/obj -o tcu_tb \
	    $(patsubst rtl/%,$(MUTANT_DIR)/$(1)/rtl/%,$(BENCH_RTL) $(BENCH_MODELS)) $(MUTANT_BENCH) -v $(BENCH_CELLS) \
	    > $(MUTANT_DIR)/$(1)/build.log 2>&1 || { tail -20 $(MUTANT_DIR)/$(1)/build.log; exit 1; }
	@arguments=$$$$(head -1 tests/mutants/$(1).run); \
	number=$$$$(grep -v '^ *$$$$' $(BENCH_RUNS) | grep -nxF -- "$$$$arguments" | cut -d: -f1); \
	[ -n "$$$$number" ] || { echo "mutant $(1): '$$$$arguments' is not a run of $(BENCH_RUNS)"; exit 1; }; \
	for build in plain mutant; do \
	  program=$(BENCH_PROGRAM); expected="BENCH PASS"; \
	  [ $$$$build = plain ] || { program=$(MUTANT_DIR)/$(1)/obj/tcu_tb; expected="BENCH FAIL"; }; \
	  $$$$program $(BENCH_START) +verilator+seed+$$$$number $$$$arguments +period_ns=$(BENCH_PERIOD) \
	    > $(MUTANT_DIR)/$(1)/$$$$build.log 2>&1 || true; \
	  line=$$$$(grep -E '^BENCH (PASS|FAIL)' $(MUTANT_DIR)/$(1)/$$$$build.log | tail -1 || true); \
	  verdict=$$$$(echo "$$$$line" | grep -oE '^BENCH (PASS|FAIL)' || true); \
	  printf 'mutant %-18s %-7s %-24s %s\n' "$(1)" "$$$$build" "$$$$arguments" "$$$${line:-no verdict}"; \
	  [ "$$$$verdict" = "$$$$expected" ] || { tail -5 $(MUTANT_DIR)/$(1)/$$$$build.log; \
	    echo "mutant $(1): expected $$$$expected on the $$$$build RTL"; exit 1; }; \
	done
	@grep -m 3 -E '^(ERROR|Error|%Error)' $(MUTANT_DIR)/$(1)/mutant.log | sed 's/^/    /' || true
	@echo caught > $$@
endef

$(foreach name,$(MUTANT_NAMES),$(eval $(call mutant_rules,$(name))))

# ----------------------------------------------------------------------------
# Every mutant
# ----------------------------------------------------------------------------
# Each mutant is tried even after a failure, and the target fails if any was
# not caught. Three run side by side, each with its own output kept together.
mutant-runs: bench-build
	@[ -n "$(MUTANT_NAMES)" ] || { echo "mutant-runs: no patch in tests/mutants"; exit 1; }
	@$(MAKE) --no-print-directory -k -j 3 --output-sync=target \
	    $(foreach name,$(MUTANT_NAMES),$(MUTANT_DIR)/$(name)/result)
