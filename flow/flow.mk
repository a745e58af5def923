# ============================================================================
# flow.mk : partition targets from synthesis to the hand-off views
# ============================================================================

FLOW_HOME  ?= /opt/orfs/flow
PART_DIR   ?= build/tcu_part
ASAP7_LIBS := $(FLOW_HOME)/platforms/asap7/lib/NLDM

# ----------------------------------------------------------------------------
# Synthesis inputs
# ----------------------------------------------------------------------------
RTL_tcu_part        ?= $(wildcard rtl/lib/tcu_sync.sv rtl/lib/tcu_clock_gate.sv rtl/lib/tcu_ram64x64.sv) \
                       $(sort $(wildcard rtl/part/*.sv))
SDC_tcu_part        := constraints/tcu_part.func.sdc
MACRO_LIBS_tcu_part := $(ASAP7_LIBS)/fakeregfile_64x64.lib

export FLOW_HOME

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# A stage runs again only when the content of one of its inputs changed. Each
# stamp holds the hash of those inputs, and is rewritten only when it differs.
LAYOUT_SCRIPTS := flow/common.tcl flow/settings.tcl $(SDC_tcu_part)

$(PART_DIR)/synth.stamp:     $(RTL_tcu_part) $(SDC_tcu_part) $(MACRO_LIBS_tcu_part) tools/synth.tcl
$(PART_DIR)/floorplan.stamp: $(PART_DIR)/synth.v       flow/floorplan.tcl $(LAYOUT_SCRIPTS)
$(PART_DIR)/scan.stamp:      $(PART_DIR)/floorplan.odb flow/scan.tcl      $(LAYOUT_SCRIPTS)
$(PART_DIR)/pdn.stamp:       $(PART_DIR)/scan.odb      flow/pdn.tcl       $(LAYOUT_SCRIPTS)
$(PART_DIR)/place.stamp:     $(PART_DIR)/pdn.odb       flow/place.tcl     $(LAYOUT_SCRIPTS)
$(PART_DIR)/report.stamp:    $(PART_DIR)/place.odb     flow/report.tcl    $(LAYOUT_SCRIPTS)
$(PART_DIR)/netlist.stamp:   $(PART_DIR)/place.odb     flow/netlist.tcl   $(LAYOUT_SCRIPTS)
$(PART_DIR)/cts.stamp:       $(PART_DIR)/place.odb     flow/cts.tcl       $(LAYOUT_SCRIPTS)
$(PART_DIR)/route.stamp:     $(PART_DIR)/cts.odb       flow/route.tcl     $(LAYOUT_SCRIPTS)
$(PART_DIR)/eco.stamp:       $(PART_DIR)/route.odb     flow/eco.tcl       $(LAYOUT_SCRIPTS)
$(PART_DIR)/finish.stamp:    $(PART_DIR)/eco.odb       flow/finish.tcl    $(LAYOUT_SCRIPTS)
$(PART_DIR)/views.stamp:     $(PART_DIR)/eco.odb       flow/views.tcl     $(LAYOUT_SCRIPTS) $(VIEW_HOOKS)
$(PART_DIR)/gds.stamp:       $(PART_DIR)/final/tcu_part.def flow/gds.py
$(PART_DIR)/picture.stamp:   $(PART_DIR)/final/tcu_part.def flow/picture.tcl flow/overlay.py flow/settings.tcl

$(PART_DIR)/%.stamp: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(PART_TOOL_STAMP)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

FORCE:

# ----------------------------------------------------------------------------
# Partition targets
# ----------------------------------------------------------------------------
.PHONY: part-synth part-floorplan part-scan part-pdn part-place part-report part-picture \
        part-check-floorplan part-equivalence part-cts part-route part-eco part-final part-views \
        part-layout ci-flow

part-synth:     $(PART_DIR)/synth.v
part-floorplan: $(PART_DIR)/floorplan.odb
part-scan:      $(PART_DIR)/scan.odb
part-pdn:       $(PART_DIR)/pdn.odb
part-place:     $(PART_DIR)/place.odb
part-report:    $(PART_DIR)/place.rpt
part-cts:       $(PART_DIR)/cts.odb
part-route:     $(PART_DIR)/route.odb
part-eco:       $(PART_DIR)/eco.odb
part-final:     $(PART_DIR)/final/tcu_part.def $(PART_DIR)/final/tcu_part.gds
part-views:     $(foreach corner,SS TT FF,$(PART_DIR)/final/tcu_part.$(corner).lib)
part-layout:    part-final part-views part-picture

# GDS from the final DEF and the kit's cell layouts. The register files have
# no layout in the kit and stay as empty cells.
ASAP7_DIR := $(FLOW_HOME)/platforms/asap7

$(PART_DIR)/final/tcu_part.gds: $(PART_DIR)/gds.stamp
	@echo "layout: tcu_part gds"
	@klayout -zz -r flow/gds.py -rd design=tcu_part -rd def_file=$(PART_DIR)/final/tcu_part.def -rd out=$@ \
	    -rd tech=$(ASAP7_DIR)/KLayout/asap7.lyt \
	    -rd lefs="$(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(ASAP7_DIR)/lef/fakeregfile_64x64.lef" \
	    -rd layouts="$(foreach vt,L R SL,$(ASAP7_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)" \
	    -rd empty='fakeregfile_.*' > $(PART_DIR)/gds.log 2>&1 \
	    || { tail -20 $(PART_DIR)/gds.log; rm -f $@; exit 1; }

# Layout picture of the final DEF: OpenROAD draws the density map and the
# layout, KLayout lays one over the other
part-picture: $(PART_DIR)/tcu_part_final.png

$(PART_DIR)/tcu_part_final.png: $(PART_DIR)/picture.stamp
	@echo "layout: tcu_part picture"
	@BUILD_DIR=$(PART_DIR) QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/picture.tcl \
	    > $(PART_DIR)/picture.log 2>&1 || { tail -20 $(PART_DIR)/picture.log; rm -f $@; exit 1; }

# Floorplan and scan rules on the placed design
part-check-floorplan: $(PART_DIR)/place.odb
	openroad -no_splash -exit scripts/check_floorplan.tcl

# Placed netlist against the RTL
part-equivalence: $(PART_DIR)/equivalence/report.json

# Continuous integration: the partition through placement, then its checks
ci-flow: part-report part-check-floorplan
