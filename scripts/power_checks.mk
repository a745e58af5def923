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

.PHONY: check-flat-timing check-skew check-skew-fault check-power-ratios check-ir-maps power-checks power-inputs \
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

# Skew of clk over the flip-flops and register file clock pins of both
# levels, from the same flat runs
check-skew:
	$(CHECK_PYTHON) scripts/flat_timing.py skew --threads $(CHECK_THREADS) $(FLAT_OPTIONS)

# The same at SS with one partition register file's write clock pin 250 ps
# late on its net, which must fail
SKEW_FAULT_OUT ?= $(or $(BUILD),build)/checks/flat_skew_fault
SKEW_FAULT_PIN ?= u_part0/g_source[4].u_srcbuf.u_ram.u_macro/wclk

check-skew-fault:
	@mkdir -p $(dir $(SKEW_FAULT_OUT))
	@$(CHECK_PYTHON) scripts/flat_timing.py skew --threads $(CHECK_THREADS) --out $(SKEW_FAULT_OUT) --corner SS --ignore-pending \
	    --late-pin '$(SKEW_FAULT_PIN)=250' > $(SKEW_FAULT_OUT).log 2>&1 && status=0 || status=$$?; \
	    cat $(SKEW_FAULT_OUT).log; \
	    [ $$status -ne 0 ] && grep -q "^FAIL skew over 100 ps: SS" $(SKEW_FAULT_OUT).log \
	    && grep -qF "latest regfile $(SKEW_FAULT_PIN)" $(SKEW_FAULT_OUT).log \
	    || { echo "check-skew-fault: the late register file pin was not found"; exit 1; }
	@echo "check-skew-fault: the late register file pin failed the check"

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

# Optimism of each repair stage's parasitics against the sign-off's, on the
# final netlists of a finished build (STAGE_MARGINS_FROM, read only):
# placement and global route estimates and the flow's extraction, setup at
# SS and hold at FF, with the partition alone against flat timing beside
# them. The flat sessions read the joined parasitics and clock gate views
# that check-flat-timing left in the build's checks/flat.
STAGE_MARGINS_FROM ?= $(or $(BUILD),build)
STAGE_MARGINS_OUT  ?= $(or $(BUILD),build)/checks/stage_margins
STAGE_MARGINS_RUNS  = tcu_part.SS tcu_part.FF tcu.SS tcu.FF flat.SS flat.FF
STAGE_MARGINS_FLAT  = $(STAGE_MARGINS_FROM)/checks/flat
MARGIN_PARTITIONS   = u_part0 u_part1 u_part2 u_part3

.PHONY: stage-margins stage-margins-fault

stage-margins:
	@rm -f $(STAGE_MARGINS_OUT)/*.stats
	@mkdir -p $(STAGE_MARGINS_OUT)
	@$(MAKE) --no-print-directory -j$(CHECK_THREADS) $(addprefix stage-margin-,$(STAGE_MARGINS_RUNS))
	@awk -F'\t' 'FNR == 1 {next} {margin = $$9 > 0 ? int($$9) + ($$9 > int($$9)) : 0; \
	    printf "%-9s %-6s %-5s %-14s %-6s %6d %6.1f %6.1f %6.1f %6.1f %6d\n", $$1, $$2, $$3, $$4, $$5, $$6, $$7, $$8, \
	    $$9, $$10, margin}' $(foreach run,$(STAGE_MARGINS_RUNS),$(STAGE_MARGINS_OUT)/$(run).stats) \
	    > $(STAGE_MARGINS_OUT)/optimism.txt
	@echo "optimism of each stage's slack over the sign-off's (ps); margin is p99 rounded up"
	@printf "%-9s %-6s %-5s %-14s %-6s %6s %6s %6s %6s %6s %6s\n" level corner check stage group ends \
	    mean p95 p99 worst margin
	@cat $(STAGE_MARGINS_OUT)/optimism.txt

# One level at one corner: the check fails on any missing input.
stage-margin-%:
	@MARGIN_LEVEL=$(basename $*) MARGIN_CORNER=$(subst .,,$(suffix $*)) MARGIN_RELEASE=$(STAGE_MARGINS_FROM) \
	    MARGIN_OUT=$(STAGE_MARGINS_OUT)/$* FLOW_HOME=$(FLOW_HOME) timeout 1800 $(STAGE_MARGIN_TIMER) \
	    scripts/stage_margins.tcl > $(STAGE_MARGINS_OUT)/$*.log 2>&1 && grep -q "^MARGIN done" \
	    $(STAGE_MARGINS_OUT)/$*.log || { tail -3 $(STAGE_MARGINS_OUT)/$*.log; rm -f $(STAGE_MARGINS_OUT)/$*.stats; \
	    echo "stage margins: $* did not finish"; exit 1; }
	@grep "^MARGIN" $(STAGE_MARGINS_OUT)/$*.log | grep -v done | sed 's/^MARGIN/$*:/'

# The partition alone, then flat, at one corner
stage-margin-flat.%:
	@for view in alone flat; do \
	  spef=$$([ $$view = flat ] && echo $(STAGE_MARGINS_FLAT)/spef/$*/flat.spef \
	          || echo $(STAGE_MARGINS_FROM)/signoff/tcu_part/parasitics/$*.spef); \
	  MARGIN_VIEW=$$view MARGIN_CORNER=$* MARGIN_OUT=$(STAGE_MARGINS_OUT)/flat.$* MARGIN_SPEF=$$spef \
	  MARGIN_INSTANCES="$(MARGIN_PARTITIONS)" MARGIN_PART_NETLIST=$(STAGE_MARGINS_FROM)/signoff/tcu_part/layout/final.v \
	  MARGIN_TOP_NETLIST=$(STAGE_MARGINS_FROM)/signoff/tcu/layout/final.v CELL_SEQ_DIR=$(STAGE_MARGINS_FLAT)/liberty/$* \
	  FLOW_HOME=$(FLOW_HOME) timeout 2400 openroad -no_splash -threads 1 -exit scripts/flat_margins.tcl \
	    > $(STAGE_MARGINS_OUT)/flat.$*.$$view.log 2>&1 && grep -q "^MARGIN done" $(STAGE_MARGINS_OUT)/flat.$*.$$view.log \
	    || { tail -3 $(STAGE_MARGINS_OUT)/flat.$*.$$view.log; rm -f $(STAGE_MARGINS_OUT)/flat.$*.stats; \
	         echo "stage margins: flat.$* $$view did not finish"; exit 1; }; \
	done

# A copy of the build whose partition lacks the sign-off's FF parasitics
stage-margins-fault:
	@rm -rf $(STAGE_MARGINS_OUT)/fault && mkdir -p $(STAGE_MARGINS_OUT)/fault/signoff/tcu_part/parasitics
	@ln -s $(abspath $(STAGE_MARGINS_FROM))/tcu_part $(STAGE_MARGINS_OUT)/fault/tcu_part
	@ln -s $(abspath $(STAGE_MARGINS_FROM))/signoff/tcu_part/parasitics/SS.spef \
	    $(STAGE_MARGINS_OUT)/fault/signoff/tcu_part/parasitics/SS.spef
	@$(MAKE) --no-print-directory stage-margin-tcu_part.FF STAGE_MARGINS_FROM=$(STAGE_MARGINS_OUT)/fault \
	    STAGE_MARGINS_OUT=$(STAGE_MARGINS_OUT)/fault > $(STAGE_MARGINS_OUT)/fault.log 2>&1 && status=0 || status=$$?; \
	    cat $(STAGE_MARGINS_OUT)/fault.log; \
	    [ $$status -ne 0 ] && grep -q "missing input .*parasitics/FF.spef" $(STAGE_MARGINS_OUT)/fault.log \
	    || { echo "stage-margins-fault: the missing sign-off parasitics were not found"; exit 1; }
	@echo "stage-margins-fault: the missing input stopped the check"

# ----------------------------------------------------------------------------
# Release goals
# ----------------------------------------------------------------------------
# Delay cells on the source links of each final layout, then every goal of
# the release against the figures that the checks above left in the build.
LINKS_OUT   ?= $(or $(BUILD),build)/checks/links
LINK_LEFS    = $(CHECK_PDK)/lef/asap7_tech_1x_201209.lef $(CHECK_CELL_LEFS)

.PHONY: check-link-cells check-release-goals check-release-goals-fault

check-link-cells:
	@mkdir -p $(LINKS_OUT)
	LINK_DEF=$(PART_FINAL_DEF) LINK_LEFS="$(LINK_LEFS) $(CHECK_PDK)/lef/fakeregfile_64x64.lef" \
	    $(CHECK_OPENROAD) scripts/link_cells.tcl > $(LINKS_OUT)/tcu_part.log 2>&1 \
	    || { tail -5 $(LINKS_OUT)/tcu_part.log; exit 1; }
	LINK_DEF=$(TOP_FINAL_DEF) LINK_LEFS="$(LINK_LEFS) $(CHECK_PDK)/lef/fakeregfile_128x64.lef $(CHECK_PART_LEF)" \
	    $(CHECK_OPENROAD) scripts/link_cells.tcl > $(LINKS_OUT)/tcu.log 2>&1 \
	    || { tail -5 $(LINKS_OUT)/tcu.log; exit 1; }
	@grep -H LINK_CELLS $(LINKS_OUT)/tcu_part.log $(LINKS_OUT)/tcu.log

check-release-goals: check-link-cells
	$(CHECK_PYTHON) scripts/release_goals.py --links $(LINKS_OUT)

# Figures that meet every goal must pass, and the same with one partition's
# source links at 301 delay cells must fail on that goal alone. Both read an
# empty list of open goals, so that no listed goal hides the planted miss.
GOALS_FAULT = $(or $(BUILD),build)/checks/goals_fault

check-release-goals-fault:
	@rm -rf $(GOALS_FAULT) && mkdir -p $(GOALS_FAULT)/flat $(GOALS_FAULT)/power $(GOALS_FAULT)/links
	@printf 'FIGURE setup_wns_ps 20.0\n' > $(GOALS_FAULT)/flat/func.SS.figures
	@printf 'pin\tlevel\tkind\tearly_ps\tlate_ps\tlatency_ps\na/CLK\ttop\tflop\t300.0\t320.0\t310.0\n' \
	    > $(GOALS_FAULT)/flat/func.SS.arrivals.tsv
	@printf 'FIGURE cells_mw 30.0\n' > $(GOALS_FAULT)/power/workload.figures
	@printf 'FIGURE cells_mw 9.0\n' > $(GOALS_FAULT)/power/quarter_rate.figures
	@printf 'FIGURE cells_mw 2.4\n' > $(GOALS_FAULT)/power/idle.figures
	@printf 'LINK_CELLS 300\n' > $(GOALS_FAULT)/links/tcu_part.log
	@printf 'LINK_CELLS 0\n' > $(GOALS_FAULT)/links/tcu.log
	@: > $(GOALS_FAULT)/pending
	$(CHECK_PYTHON) scripts/release_goals.py --flat $(GOALS_FAULT)/flat --power $(GOALS_FAULT)/power \
	    --links $(GOALS_FAULT)/links --pending $(GOALS_FAULT)/pending
	@printf 'LINK_CELLS 301\n' > $(GOALS_FAULT)/links/tcu_part.log
	@! $(CHECK_PYTHON) scripts/release_goals.py --flat $(GOALS_FAULT)/flat --power $(GOALS_FAULT)/power \
	    --links $(GOALS_FAULT)/links --pending $(GOALS_FAULT)/pending > $(GOALS_FAULT)/fault.log 2>&1
	@cat $(GOALS_FAULT)/fault.log
	@grep -q "FAIL release goals missed: link_cells_tcu_part$$" $(GOALS_FAULT)/fault.log \
	    || { echo "check-release-goals-fault: the planted miss was not the only one found"; exit 1; }
