# ============================================================================
# power_checks.mk : flat timing, skew, power ratio and IR drop checks
# ============================================================================

CHECK_THREADS     ?= 4
CHECK_PYTHON      ?= python3 -u
POWER_FULL_RUN    ?= workload
POWER_IDLE_RUN    ?= idle
POWER_QUARTER_RUN ?= quarter_rate
FLAT_OUT          ?= $(or $(BUILD),build)/checks/flat
FLAT_DROP_PIN     ?=
FLAT_OPTIONS       = --out $(FLAT_OUT) $(addprefix --drop-pin ,$(FLAT_DROP_PIN))

.PHONY: check-flat-timing check-skew check-power-ratios check-ir-maps power-checks power-inputs \
        clock-insertion power-groups

# The files of each whole sign-off run that the power ratio check reads,
# copied outside build/signoff. In a release run of the top, the copy of the
# project in which the sign-off plants the power ratio fault held the small
# files of build/signoff/tcu but not the netlist and parasitics that the
# fault's needs listed there; the fault entries read this folder instead
# (CHECKS_SIGNOFF).
POWER_INPUTS ?= $(or $(BUILD),build)/checks/power_inputs
POWER_RUNS   ?= tcu_part tcu tcu_rev2

power-inputs:
	for run in $(POWER_RUNS); do \
	  from=$(or $(BUILD),build)/signoff/$$run; to=$(POWER_INPUTS)/$$run; \
	  mkdir -p $$to/layout $$to/parasitics; \
	  cp $$from/report.json $$to/ && cp $$from/layout/final.v $$to/layout/ && \
	  cp $$from/parasitics/TT.spef $$to/parasitics/ || exit 1; \
	done

# Flat timing of both levels' final netlists and parasitics, joined at the
# partition pins, func and shift at SS and FF. FLAT_DROP_PIN names partition
# pins (u_part0/mrg_valid) whose nets are left out, which must fail.
check-flat-timing:
	$(CHECK_PYTHON) scripts/flat_timing.py timing --threads $(CHECK_THREADS) $(FLAT_OPTIONS)

# Skew of clk over every register of both levels, from the same flat runs
check-skew:
	$(CHECK_PYTHON) scripts/flat_timing.py skew --threads $(CHECK_THREADS) $(FLAT_OPTIONS)

# Idle and quarter-rate standard-cell power against full load, from the
# bench on the final netlists
check-power-ratios:
	$(CHECK_PYTHON) scripts/power_ratios.py --threads $(CHECK_THREADS) \
	    --full $(POWER_FULL_RUN) --idle $(POWER_IDLE_RUN) --quarter $(POWER_QUARTER_RUN)
	$(CHECK_PYTHON) scripts/power_breakdown.py $(POWER_IDLE_RUN)

# Drop maps of both rails at both levels at 1.25 times full load
check-ir-maps:
	$(CHECK_PYTHON) scripts/ir_maps.py --threads $(CHECK_THREADS)

# All four, each run to its verdict. The IR maps come last, since without a
# sign-off run they take the power check's full-load figures.
power-checks:
	@failed=""; \
	for check in check-flat-timing check-skew check-power-ratios check-ir-maps; do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "power checks failed:$$failed"; exit 1; fi; \
	echo "power checks passed"

# Clock insertion by segment at SS and FF, and standard-cell power by group
# and register bank at TT, of a finished build (CLOCK_POWER_FROM, read
# only). The groups take the clock tree cells from the insertion's walk.
CLOCK_POWER_FROM ?= $(or $(BUILD),build)
CLOCK_POWER_OUT  ?= $(or $(BUILD),build)/checks/clock_power
CLOCK_POWER_RUNS ?= $(POWER_FULL_RUN) $(POWER_QUARTER_RUN) $(POWER_IDLE_RUN)

clock-insertion:
	FLOW_HOME=$(FLOW_HOME) $(CHECK_PYTHON) scripts/clock_power.py insertion --release $(CLOCK_POWER_FROM) \
	    --out $(CLOCK_POWER_OUT) --timer "$(CLOCK_TREE_TIMER)" --threads $(CHECK_THREADS)

power-groups: clock-insertion
	FLOW_HOME=$(FLOW_HOME) $(CHECK_PYTHON) scripts/clock_power.py power --release $(CLOCK_POWER_FROM) \
	    --out $(CLOCK_POWER_OUT) --tests $(CLOCK_POWER_RUNS) --threads $(CHECK_THREADS)
