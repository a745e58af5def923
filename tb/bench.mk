# ============================================================================
# bench.mk : testbench build and runs in Verilator
# ============================================================================

BENCH_DIR     ?= $(or $(BUILD),build)/bench
BENCH_RTL     ?= $(shell python3 -c "import json; print(' '.join(json.load(open('designs/tcu.json'))['files']))")
BENCH_MODELS  ?= $(wildcard rtl/models/*.v)
BENCH_CELLS   ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
BENCH_FILES   := tb/tcu_ref.sv tb/tcu_source.sv tb/tcu_tb.sv tb/tcu_gate_checks.sv
BENCH_RUNS    ?= tb/runs.txt
BENCH_PERIOD  ?= 0.909
BENCH_JOBS    ?= 4
BENCH_START   ?= +verilator+rand+reset+2
BENCH_PROGRAM := $(BENCH_DIR)/obj/tcu_tb

.PHONY: bench bench-build

bench-build: $(BENCH_PROGRAM)

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

$(BENCH_PROGRAM): $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_FILES)
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  --x-initial unique --x-assign unique -j $(BENCH_JOBS) -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --top-module tcu_tb \
	  --Mdir $(BENCH_DIR)/obj -o tcu_tb $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_FILES) -v $(BENCH_CELLS) \
	  > $(BENCH_DIR)/build.log 2>&1 || (tail -20 $(BENCH_DIR)/build.log; false)

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# Each run starts from random register values, as a netlist simulation does,
# unless BENCH_START is cleared.
bench: bench-build
	@fail=0; number=0; \
	while read -r arguments; do \
	  [ -n "$$arguments" ] || continue; \
	  number=$$((number + 1)); \
	  name=$$(echo "$$arguments" | sed 's/^+//; s/ +/,/g'); \
	  log=$(BENCH_DIR)/run.$$name.log; \
	  $(BENCH_PROGRAM) $(BENCH_START) +verilator+seed+$$number $$arguments +period_ns=$(BENCH_PERIOD) \
	    > $$log 2>&1 || true; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1 || true); \
	  seconds=$$(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' $$log); \
	  printf '%-28s %-40s %s s\n' "$$name" "$${verdict:-no verdict}" "$$seconds"; \
	  [ "$$verdict" = "BENCH PASS" ] || fail=1; \
	done < $(BENCH_RUNS); \
	exit $$fail
