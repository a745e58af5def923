# ============================================================================
# top.mk : floorplan, power grid and placement of the top level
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

# Partition abstract: its own once handed over, else one made from its power
# grid stage. TOP_PART_VIEW=planned gives one from the planned size instead.
TOP_PART_ABSTRACT ?= $(wildcard $(BUILD)/tcu_part/tcu_part.lef)
TOP_PART_LIB      ?= $(wildcard $(BUILD)/tcu_part/tcu_part.slow.lib)
TOP_PART_VIEW     ?= layout
TOP_PART_STAGE    := $(BUILD)/tcu_part/pdn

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
          TOP_PART_LIB=$(TOP_PART_LIB) TOP_IN=$(TOP_DIR) TOP_OUT=$(TOP_DIR)

# ----------------------------------------------------------------------------
# Partition abstract
# ----------------------------------------------------------------------------
ifneq ($(TOP_PART_ABSTRACT),)
TOP_PART_LEF := $(TOP_PART_ABSTRACT)
else ifeq ($(TOP_PART_VIEW),planned)
TOP_PART_LEF := $(TOP_SCRATCH)/tcu_part.planned.lef

$(TOP_SUMS)/part_view.sum: $(TOP_SCRIPTS)/part_abstract.tcl top-force
	$(call top_sum,planned)

$(TOP_PART_LEF): $(TOP_SUMS)/part_view.sum
	$(call top_stage,part_view,tclsh $(TOP_SCRIPTS)/part_abstract.tcl $@)
else
TOP_PART_LEF := $(TOP_SCRATCH)/tcu_part.lef

$(TOP_SUMS)/part_view.sum: $(TOP_SCRIPTS)/part_view.tcl $(TOP_PART_STAGE).odb top-force
	$(call top_sum,$(TOOL_STAMP))

$(TOP_PART_LEF): $(TOP_SUMS)/part_view.sum
	$(call top_stage,part_view,TOP_PART_DEF=$(TOP_PART_STAGE).def TOP_PART_LEF=$@ \
	    $(LAYOUT) $(TOP_SCRIPTS)/part_view.tcl)
endif

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
.PHONY: top-synth top-part-view top-floorplan top-power-grid top-place top-report top-image top-layout top-force

top-synth:      $(TOP_NETLIST)
top-part-view:  $(TOP_PART_LEF)
top-floorplan:  $(TOP_DIR)/floorplan.odb
top-power-grid: $(TOP_DIR)/power_grid.odb
top-place:      $(TOP_DIR)/place.odb
top-report:     $(TOP_DIR)/place.areas.rpt
top-image:      $(TOP_DIR)/tcu_place.png
top-layout:     top-report top-image

$(TOP_SUMS)/synth.sum: $(TOP_RTL) $(TOP_SDC) $(TOP_MACRO_LIBS) tools/synth.tcl tools/synth_top.tcl top-force
	$(call top_sum,$(TOOL_STAMP) threads $(THREADS))

$(TOP_DIR)/synth.v: $(TOP_SUMS)/synth.sum
	$(call top_stage,synth,$(TOP_SYNTHESIS))
	@grep -h "FLOW-040" $(TOP_DIR)/synth.log

$(TOP_SUMS)/floorplan.sum: $(TOP_SCRIPTS)/floorplan.tcl $(TOP_NETLIST) $(TOP_PART_LEF) top-force
	$(call top_sum,$(TOOL_STAMP) threads $(THREADS))

$(TOP_DIR)/floorplan.odb: $(TOP_SUMS)/floorplan.sum
	$(call top_stage,floorplan,$(TOP_ENV) $(LAYOUT) $(TOP_SCRIPTS)/floorplan.tcl)

$(TOP_SUMS)/power_grid.sum: $(TOP_SCRIPTS)/power_grid.tcl $(TOP_DIR)/floorplan.odb top-force
	$(call top_sum,$(TOOL_STAMP) threads $(THREADS))

$(TOP_DIR)/power_grid.odb: $(TOP_SUMS)/power_grid.sum
	$(call top_stage,power_grid,$(TOP_ENV) $(LAYOUT) $(TOP_SCRIPTS)/power_grid.tcl)

$(TOP_SUMS)/place.sum: $(TOP_SCRIPTS)/place.tcl $(TOP_SCRIPTS)/libraries.tcl $(TOP_DIR)/power_grid.odb \
                       $(TOP_SDC) $(TOP_PART_LIB) top-force
	$(call top_sum,$(TOOL_STAMP) threads $(THREADS))

$(TOP_DIR)/place.odb: $(TOP_SUMS)/place.sum
	$(call top_stage,place,$(TOP_ENV) $(LAYOUT) $(TOP_SCRIPTS)/place.tcl)

$(TOP_SUMS)/report.sum: $(TOP_SCRIPTS)/report.tcl $(TOP_SCRIPTS)/libraries.tcl $(TOP_DIR)/place.odb \
                        $(TOP_SDC) $(TOP_PART_LIB) top-force
	$(call top_sum,$(TOOL_STAMP) threads $(THREADS))

$(TOP_DIR)/place.areas.rpt: $(TOP_SUMS)/report.sum
	$(call top_stage,report,$(TOP_ENV) $(LAYOUT) $(TOP_SCRIPTS)/report.tcl)
	@cat $@
	@head -3 $(TOP_DIR)/place.timing.rpt
	@grep -h "pick loop\|GRT-9011" $(TOP_DIR)/report.log

$(TOP_SUMS)/image.sum: $(TOP_SCRIPTS)/image.tcl $(TOP_DIR)/place.odb $(TOP_PART_LEF) top-force
	$(call top_sum)

$(TOP_DIR)/tcu_place.png: $(TOP_SUMS)/image.sum
	$(call top_stage,image,TOP_PART_LEF=$(TOP_PART_LEF) TOP_DEF=$(TOP_DIR)/place.def TOP_IMAGE=$@ \
	    $(TOP_PICTURE) $(TOP_SCRIPTS)/image.tcl)
