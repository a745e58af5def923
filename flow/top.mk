# ============================================================================
# top.mk : layout stages of the top level, synthesis to GDS
# ============================================================================

TOP_DIR     := $(BUILD)/tcu
TOP_SCRATCH := $(BUILD)/flow_top
TOP_SUMS    := $(TOP_SCRATCH)/sums
TOP_SCRIPTS := flow/top

TOP_NETLIST ?= $(TOP_DIR)/synth.v
TOP_SDC     ?= constraints/tcu.func.sdc
TOP_PICTURE ?= QT_QPA_PLATFORM=offscreen openroad -no_splash -exit

# The top's own RTL, the partition's for its ports only
TOP_RTL        := rtl/lib/tcu_sync.sv rtl/lib/tcu_clock_gate.sv rtl/lib/tcu_ram128x64.sv \
                  $(sort $(wildcard rtl/top/*.sv)) $(wildcard rtl/part/tcu_part.sv)
TOP_MACRO_LIBS := $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib

# Partition views: its own once handed over, else an abstract made from its
# power grid stage and no timing. TOP_PART_VIEW=planned gives one from the
# planned size instead.
TOP_PART_VIEWS    := $(BUILD)/tcu_part/final
TOP_PART_ABSTRACT ?= $(wildcard $(TOP_PART_VIEWS)/tcu_part.lef)
TOP_PART_LIBS     := $(wildcard $(TOP_PART_VIEWS)/tcu_part.SS.lib $(TOP_PART_VIEWS)/tcu_part.FF.lib \
                                $(TOP_PART_VIEWS)/tcu_part.SS.insertion $(TOP_PART_VIEWS)/tcu_part.FF.insertion)
TOP_PART_GDS      := $(TOP_PART_VIEWS)/tcu_part.gds
TOP_PART_VIEW     ?= layout
TOP_PART_STAGE    := $(BUILD)/tcu_part/pdn.def

# ----------------------------------------------------------------------------
# Content sums
# ----------------------------------------------------------------------------
# A stage runs again only when the content of one of its inputs, or one of
# its settings, has changed. Its sum file is rewritten only then.
define top_sum
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out top-force,$^); echo '$(1)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Runs one stage script with its log, and shows the log's end on a failure
define top_stage
	@mkdir -p $(TOP_DIR)
	@echo "top: $(1)"
	@$(2) > $(TOP_DIR)/$(1).log 2>&1 || { tail -30 $(TOP_DIR)/$(1).log; exit 1; }
endef

TOP_ENV = TOP_NETLIST=$(TOP_NETLIST) TOP_SDC=$(TOP_SDC) TOP_PART_LEF=$(TOP_PART_LEF) \
          TOP_PART_VIEWS=$(TOP_PART_VIEWS) TOP_IN=$(TOP_DIR) TOP_OUT=$(TOP_DIR)

# ----------------------------------------------------------------------------
# Partition abstract
# ----------------------------------------------------------------------------
# Views handed over by the partition are never prerequisites, so that no top
# target remakes them: their content sums go into the stages' sums instead.
ifneq ($(TOP_PART_ABSTRACT),)
TOP_PART_LEF := $(TOP_PART_ABSTRACT)
TOP_PART_DEP :=
else ifeq ($(TOP_PART_VIEW),planned)
TOP_PART_LEF := $(TOP_SCRATCH)/tcu_part.planned.lef
TOP_PART_DEP := $(TOP_PART_LEF)

$(TOP_SUMS)/part_view.sum: $(TOP_SCRIPTS)/part_abstract.tcl top-force
	$(call top_sum,planned)

$(TOP_PART_LEF): $(TOP_SUMS)/part_view.sum
	$(call top_stage,part_view,tclsh $(TOP_SCRIPTS)/part_abstract.tcl $@)
else
TOP_PART_LEF := $(TOP_SCRATCH)/tcu_part.lef
TOP_PART_DEP := $(TOP_PART_LEF)

$(TOP_SUMS)/part_view.sum: $(TOP_SCRIPTS)/part_view.tcl $(TOP_PART_STAGE) top-force
	$(call top_sum,$(TOP_TOOL_STAMP))

$(TOP_PART_LEF): $(TOP_SUMS)/part_view.sum
	$(call top_stage,part_view,TOP_PART_DEF=$(TOP_PART_STAGE) TOP_PART_LEF=$@ \
	    $(TOP_LAYOUT) $(TOP_SCRIPTS)/part_view.tcl)
endif

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
.PHONY: top-synth top-part-view top-floorplan top-scan top-power-grid top-place top-report top-image \
        top-cts top-route top-eco top-final top-layout top-bumps top-force

top-synth:      $(TOP_NETLIST)
top-part-view:  $(TOP_PART_LEF)
top-floorplan:  $(TOP_DIR)/floorplan.odb
top-scan:       $(TOP_DIR)/scan.odb
top-power-grid: $(TOP_DIR)/power_grid.odb
top-place:      $(TOP_DIR)/place.odb
top-report:     $(TOP_DIR)/place.areas.rpt
top-image:      $(TOP_DIR)/tcu_place.png
top-cts:        $(TOP_DIR)/cts.odb
top-route:      $(TOP_DIR)/route.odb
top-eco:        $(TOP_DIR)/eco.odb
top-final:      $(TOP_DIR)/final/tcu.def
top-layout:     $(TOP_DIR)/final/tcu.gds $(TOP_DIR)/tcu_final.png

TOP_TIMING    := $(TOP_SCRIPTS)/libraries.tcl $(TOP_SDC)
TOP_PART_SUMS := $(shell sha256sum $(TOP_PART_ABSTRACT) $(TOP_PART_LIBS) /dev/null | cut -c1-64)
TOP_STAMP      = $(TOP_TOOL_STAMP) $(TOP_PART_SUMS)

$(TOP_SUMS)/synth.sum: $(TOP_RTL) $(TOP_SDC) $(TOP_MACRO_LIBS) tools/synth.tcl tools/synth_top.tcl top-force
	$(call top_sum,$(TOP_TOOL_STAMP))

$(TOP_DIR)/synth.v: $(TOP_SUMS)/synth.sum
	$(call top_stage,synth,$(TOP_SYNTHESIS))
	@grep -h "FLOW-040" $(TOP_DIR)/synth.log

$(TOP_SUMS)/floorplan.sum: $(TOP_SCRIPTS)/floorplan.tcl $(TOP_NETLIST) $(TOP_PART_DEP) top-force
	$(call top_sum,$(TOP_STAMP))

$(TOP_DIR)/floorplan.odb: $(TOP_SUMS)/floorplan.sum
	$(call top_stage,floorplan,$(TOP_ENV) $(TOP_LAYOUT) $(TOP_SCRIPTS)/floorplan.tcl)

$(TOP_SUMS)/scan.sum: $(TOP_SCRIPTS)/scan.tcl $(TOP_DIR)/floorplan.odb top-force
	$(call top_sum,$(TOP_STAMP))

$(TOP_DIR)/scan.odb: $(TOP_SUMS)/scan.sum
	$(call top_stage,scan,$(TOP_ENV) $(TOP_LAYOUT) $(TOP_SCRIPTS)/scan.tcl)

$(TOP_SUMS)/power_grid.sum: $(TOP_SCRIPTS)/power_grid.tcl $(TOP_DIR)/scan.odb top-force
	$(call top_sum,$(TOP_STAMP))

$(TOP_DIR)/power_grid.odb: $(TOP_SUMS)/power_grid.sum
	$(call top_stage,power_grid,$(TOP_ENV) $(TOP_LAYOUT) $(TOP_SCRIPTS)/power_grid.tcl)

# The sign-off's bump feed points, committed beside its configuration
top-bumps: $(TOP_DIR)/power_grid.odb
	cp $(TOP_DIR)/tcu.bumps.toml signoff/tcu.bumps.toml

$(TOP_SUMS)/place.sum: $(TOP_SCRIPTS)/place.tcl $(TOP_DIR)/power_grid.odb $(TOP_TIMING) top-force
	$(call top_sum,$(TOP_STAMP))

$(TOP_DIR)/place.odb: $(TOP_SUMS)/place.sum
	$(call top_stage,place,$(TOP_ENV) $(TOP_LAYOUT) $(TOP_SCRIPTS)/place.tcl)

$(TOP_SUMS)/report.sum: $(TOP_SCRIPTS)/report.tcl $(TOP_DIR)/place.odb $(TOP_TIMING) top-force
	$(call top_sum,$(TOP_STAMP))

$(TOP_DIR)/place.areas.rpt: $(TOP_SUMS)/report.sum
	$(call top_stage,report,$(TOP_ENV) $(TOP_LAYOUT) $(TOP_SCRIPTS)/report.tcl)
	@cat $@
	@head -3 $(TOP_DIR)/place.timing.rpt
	@grep -h "pick loop\|GRT-9011" $(TOP_DIR)/report.log

$(TOP_SUMS)/cts.sum: $(TOP_SCRIPTS)/cts.tcl $(TOP_DIR)/place.odb $(TOP_TIMING) top-force
	$(call top_sum,$(TOP_STAMP))

$(TOP_DIR)/cts.odb: $(TOP_SUMS)/cts.sum
	$(call top_stage,cts,$(TOP_ENV) $(TOP_LAYOUT) $(TOP_SCRIPTS)/cts.tcl)
	@head -4 $(TOP_DIR)/cts.timing.rpt

$(TOP_SUMS)/route.sum: $(TOP_SCRIPTS)/route.tcl $(TOP_DIR)/cts.odb $(TOP_TIMING) top-force
	$(call top_sum,$(TOP_STAMP))

$(TOP_DIR)/route.odb: $(TOP_SUMS)/route.sum
	$(call top_stage,route,$(TOP_ENV) $(TOP_LAYOUT) $(TOP_SCRIPTS)/route.tcl)
	@head -4 $(TOP_DIR)/route.timing.rpt

$(TOP_SUMS)/eco.sum: $(TOP_SCRIPTS)/eco.tcl $(TOP_DIR)/route.odb $(TOP_TIMING) top-force
	$(call top_sum,$(TOP_STAMP))

$(TOP_DIR)/eco.odb: $(TOP_SUMS)/eco.sum
	$(call top_stage,eco,$(TOP_ENV) $(TOP_LAYOUT) $(TOP_SCRIPTS)/eco.tcl)
	@grep -h "^eco:" $(TOP_DIR)/eco.log

$(TOP_SUMS)/final.sum: $(TOP_SCRIPTS)/final.tcl $(TOP_DIR)/eco.odb $(TOP_TIMING) top-force
	$(call top_sum,$(TOP_STAMP))

$(TOP_DIR)/final/tcu.def: $(TOP_SUMS)/final.sum
	$(call top_stage,final,$(TOP_ENV) $(TOP_LAYOUT) $(TOP_SCRIPTS)/final.tcl)
	@head -4 $(TOP_DIR)/final/tcu.timing.rpt

# ----------------------------------------------------------------------------
# GDS and pictures
# ----------------------------------------------------------------------------
# The register files have no layout in the kit and stay empty cells.
TOP_GDS_CELLS := $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
TOP_LEFS      := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
                 $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                 $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef $(TOP_PART_LEF)
TOP_STREAM    ?= klayout -zz

$(TOP_SUMS)/gds.sum: $(TOP_SCRIPTS)/gds.py $(TOP_DIR)/final/tcu.def $(TOP_PART_DEP) top-force
	$(call top_sum,$(TOP_PART_SUMS) $(shell sha256sum $(TOP_PART_GDS) | cut -c1-64))

$(TOP_DIR)/final/tcu.gds: $(TOP_SUMS)/gds.sum
	$(call top_stage,gds,$(TOP_STREAM) -rd design=$(TOP_DIR)/final/tcu.def -rd lefs="$(TOP_LEFS)" \
	    -rd cells="$(TOP_GDS_CELLS)" -rd blocks=$(TOP_PART_GDS) -rd empty="fakeregfile_.*" \
	    -rd out=$@ -r $(TOP_SCRIPTS)/gds.py)
	@tail -3 $(TOP_DIR)/gds.log

$(TOP_SUMS)/image.sum: $(TOP_SCRIPTS)/image.tcl $(TOP_DIR)/place.odb $(TOP_PART_DEP) top-force
	$(call top_sum,$(TOP_PART_SUMS))

$(TOP_DIR)/tcu_place.png: $(TOP_SUMS)/image.sum
	$(call top_stage,image,TOP_PART_LEF=$(TOP_PART_LEF) TOP_DEF=$(TOP_DIR)/place.def TOP_IMAGE=$@ \
	    $(TOP_PICTURE) $(TOP_SCRIPTS)/image.tcl)

$(TOP_SUMS)/final_image.sum: $(TOP_SCRIPTS)/image.tcl $(TOP_DIR)/final/tcu.def $(TOP_PART_DEP) top-force
	$(call top_sum,$(TOP_PART_SUMS))

$(TOP_DIR)/tcu_final.png: $(TOP_SUMS)/final_image.sum
	$(call top_stage,final_image,TOP_PART_LEF=$(TOP_PART_LEF) TOP_DEF=$(TOP_DIR)/final/tcu.def TOP_IMAGE=$@ \
	    $(TOP_PICTURE) $(TOP_SCRIPTS)/image.tcl)
