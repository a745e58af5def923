# ============================================================================
# tools.mk : tool commands and the rules that run them
# ============================================================================

# ----------------------------------------------------------------------------
# Commands
# ----------------------------------------------------------------------------
THREADS     ?= 8
SYNTHESIS   := gatesyn
LAYOUT      := laypnr -no_splash -threads $(THREADS) -exit
EQUIVALENCE := eqcheck

# Tool versions and options go into the stamps, so that a change reruns
# the stages they serve.
TOOL_STAMP  := $(shell gatesyn --version 2>/dev/null | head -1) $(shell laypnr -version 2>/dev/null) $(LAYOUT)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# build/LEVEL/synth.v from the level's RTL_, SDC_ and MACRO_LIBS_ variables
build/%/synth.v: build/%/synth.stamp
	@echo "synthesis: $*"
	@$(SYNTHESIS) tools/synth.tcl top $* out build/$* sdc $(SDC_$*) threads $(THREADS) \
	    macro_libs "$(MACRO_LIBS_$*)" blackboxes "$(BLACKBOXES_$*)" rtl "$(RTL_$*)" > build/$*/synth.log 2>&1 \
	    || { tail -20 build/$*/synth.log; rm -f $@; exit 1; }
	@grep -h "FLOW-040" build/$*/synth.log

# ----------------------------------------------------------------------------
# Partition layout
# ----------------------------------------------------------------------------
# The partition's layout runs at a fixed thread count, since results differ
# from one count to another, and takes the tool's own options from its hooks.
PART_DIR        ?= build/tcu_part
PART_THREADS    := 4
PART_LAYOUT     := LAYOUT_HOOKS=tools/layout_hooks.tcl laypnr -no_splash -threads $(PART_THREADS) -exit
PART_TOOL_STAMP := $(TOOL_STAMP) $(PART_LAYOUT) $(shell sha256sum tools/layout_hooks.tcl)

# Timer settings of the timing views alone, at both levels
VIEW_HOOKS      := tools/view_hooks.tcl

# One script of flow/ a stage, each ending in its own database and DEF
$(PART_DIR)/%.odb: $(PART_DIR)/%.stamp
	@echo "layout: tcu_part $*"
	@BUILD_DIR=$(PART_DIR) $(PART_LAYOUT) flow/$*.tcl > $(PART_DIR)/$*.log 2>&1 \
	    || { tail -20 $(PART_DIR)/$*.log; rm -f $@; exit 1; }

$(PART_DIR)/place.rpt: $(PART_DIR)/report.stamp
	@echo "layout: tcu_part report"
	@BUILD_DIR=$(PART_DIR) $(PART_LAYOUT) flow/report.tcl > $(PART_DIR)/report.log 2>&1 \
	    || { tail -20 $(PART_DIR)/report.log; rm -f $@; exit 1; }
	@cat $@

# Final database, DEF, abstract, netlist and constraints
$(PART_DIR)/final/tcu_part.def: $(PART_DIR)/finish.stamp
	@echo "layout: tcu_part finish"
	@mkdir -p $(@D)
	@BUILD_DIR=$(PART_DIR) $(PART_LAYOUT) flow/finish.tcl > $(PART_DIR)/finish.log 2>&1 \
	    || { tail -20 $(PART_DIR)/finish.log; rm -f $@; exit 1; }

# Timing view and parasitics, one corner a session
$(PART_DIR)/final/tcu_part.%.lib: $(PART_DIR)/views.stamp
	@echo "layout: tcu_part views $*"
	@mkdir -p $(@D)
	@CORNER=$* VIEW_HOOKS=$(VIEW_HOOKS) BUILD_DIR=$(PART_DIR) $(PART_LAYOUT) flow/views.tcl > $(PART_DIR)/views_$*.log 2>&1 \
	    || { tail -20 $(PART_DIR)/views_$*.log; rm -f $@; exit 1; }

# ----------------------------------------------------------------------------
# Partition equivalence
# ----------------------------------------------------------------------------
# The placed netlist against a reference from the RTL. Both leave out
# scan_out, which only the layout drives, and the check holds scan_en at 0.
# eqcheck refuses paths through the build link and inputs in its own folder,
# so it runs in the real folder with its inputs one folder below.
ASAP7_SLOW_LIBS = $(foreach vt,LVT RVT SLVT,\
    $(ASAP7_LIBS)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
    $(ASAP7_LIBS)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    $(ASAP7_LIBS)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
    $(ASAP7_LIBS)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
    $(ASAP7_LIBS)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz)
EQUIVALENCE_LIBS = $(ASAP7_SLOW_LIBS) $(MACRO_LIBS_tcu_part)
EQUIVALENCE_WALL ?= 900

build/tcu_part/equivalence/ref.v: build/tcu_part/synth.stamp
	@mkdir -p $(@D)
	@$(SYNTHESIS) ref --top tcu_part $(addprefix --lib ,$(EQUIVALENCE_LIBS)) --remove-port scan_out \
	    --findings $(@D)/findings.txt -o $@ $(RTL_tcu_part) > $(@D)/ref.log 2>&1 \
	    || { tail -20 $(@D)/ref.log; rm -f $@; exit 1; }

build/tcu_part/equivalence/place.v: build/tcu_part/netlist.stamp
	@echo "layout: tcu_part netlist"
	@BUILD_DIR=build/tcu_part $(PART_LAYOUT) flow/netlist.tcl > build/tcu_part/netlist.log 2>&1 \
	    || { tail -20 build/tcu_part/netlist.log; rm -f $@; exit 1; }

build/tcu_part/equivalence/report.json: build/tcu_part/equivalence/ref.v build/tcu_part/equivalence/place.v
	@echo "equivalence: tcu_part"
	@{ echo "input_paths:"; \
	   echo "  - ['equivalence/ref.v', 'equivalence/ref.v.boxes']"; \
	   echo "  - ['equivalence/place.v', 'equivalence/ref.v.boxes']"; \
	   echo "verilog_design1_top: 'tcu_part'"; \
	   echo "verilog_design2_top: 'tcu_part'"; \
	   echo "liberty_files:"; \
	   $(foreach lib,$(EQUIVALENCE_LIBS),echo "  - '$(lib)'";) \
	   echo "mode: replace"; \
	   echo "golden_x: free"; \
	   echo "coarse_cells: true"; \
	   echo "clock: ['clk']"; \
	   echo "constants: {scan_en: 0}"; \
	   echo "hints: ['stages']"; \
	   echo "threads: $(THREADS)"; \
	   echo "budget_wall_s: $(EQUIVALENCE_WALL)"; \
	   echo "report_json: 'equivalence/report.json'"; } > build/tcu_part/equivalence/job.yaml
	@cd $(realpath build/tcu_part) && $(EQUIVALENCE) --config equivalence/job.yaml > equivalence/eqcheck.log 2>&1 \
	    || { tail -5 equivalence/eqcheck.log; rm -f equivalence/report.json; exit 1; }
	@tail -1 build/tcu_part/equivalence/eqcheck.log
