# ============================================================================
# rev2.mk : register revision 2 sources, patched from the release
# ============================================================================

REV2_MAKEFILE := $(lastword $(MAKEFILE_LIST))
REV2_ECO      := $(patsubst %/,%,$(dir $(REV2_MAKEFILE)))
REV2_DIR      := $(or $(BUILD),build)/rev2
REV2_STAMP    := $(REV2_DIR)/sources.stamp

# Patches go on in name order. Folders are listed beside the files, so that a
# file added or removed also remakes the copy.
REV2_PATCHES   = $(sort $(wildcard $(REV2_ECO)/*.patch))
REV2_RELEASE   = $(shell find rtl tb)

.PHONY: rev2-sources

rev2-sources: $(REV2_STAMP)

# A hunk that does not apply exactly fails the target, and the stamp is not
# written.
$(REV2_STAMP): $(REV2_RELEASE) $(REV2_PATCHES) $(REV2_ECO) $(REV2_MAKEFILE)
	rm -rf $(REV2_DIR)/rtl $(REV2_DIR)/tb $@
	mkdir -p $(REV2_DIR)
	cp -R rtl tb $(REV2_DIR)/
	for patch in $(REV2_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -p1 -d $(REV2_DIR) --batch --forward --fuzz=0 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	touch $@

# ----------------------------------------------------------------------------
# Layout of revision 2
# ----------------------------------------------------------------------------
# The revised RTL is synthesized as the top was, its netlist read against the
# routed top's to derive the patch, and the patch made on the routed top's
# database. The final stage and the GDS are the top's own scripts.
REV2_TOP     := $(or $(BUILD),build)/tcu_rev2
REV2_SUMS    := $(REV2_TOP)/sums
REV2_RTL      = $(patsubst rtl/%,$(REV2_DIR)/rtl/%,$(TOP_RTL))
REV2_START   := $(TOP_DIR)/final/tcu.odb
REV2_FROZEN  := $(TOP_DIR)/final/tcu.v
REV2_VIEWS   := $(foreach vt,LVT RVT SLVT,$(foreach part,AO INVBUF OA SEQ SIMPLE,\
                    $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(part)_$(vt)_TT_nldm_*.lib*))) \
                $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib \
                $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib \
                $(TOP_PART_VIEWS)/tcu_part.TT.lib
REV2_ENV      = TOP_START=$(REV2_START) ECO_PATCH=$(REV2_TOP)/patch.tcl TOP_SDC=$(TOP_SDC) \
                TOP_PART_VIEWS=$(TOP_PART_VIEWS) TOP_IN=$(REV2_TOP) TOP_OUT=$(REV2_TOP)

.PHONY: rev2-synth rev2-patch rev2-eco rev2-layout

rev2-synth:  $(REV2_TOP)/synth.v
rev2-patch:  $(REV2_TOP)/patch.tcl
rev2-eco:    $(REV2_TOP)/eco.odb
rev2-layout: $(REV2_TOP)/final/tcu.gds $(REV2_TOP)/tcu_final.png

$(REV2_RTL): $(REV2_STAMP)

define rev2_stage
	@mkdir -p $(REV2_TOP)
	@echo "rev2: $(1)"
	@$(2) > $(REV2_TOP)/$(1).log 2>&1 || { tail -30 $(REV2_TOP)/$(1).log; exit 1; }
endef

$(REV2_SUMS)/synth.sum: $(REV2_STAMP) $(REV2_RTL) $(TOP_SDC) $(TOP_MACRO_LIBS) tools/synth.tcl tools/synth_top.tcl top-force
	$(call top_sum,$(TOP_TOOL_STAMP))

$(REV2_TOP)/synth.v: $(REV2_SUMS)/synth.sum
	$(call rev2_stage,synth,$(REV2_SYNTHESIS))

$(REV2_SUMS)/patch.sum: scripts/eco_derive.py $(REV2_TOP)/synth.v $(REV2_FROZEN) $(REV2_VIEWS) top-force
	$(call top_sum,patch)

$(REV2_TOP)/patch.tcl: $(REV2_SUMS)/patch.sum
	$(call rev2_stage,patch,python3 scripts/eco_derive.py --frozen $(REV2_FROZEN) --revised $(REV2_TOP)/synth.v \
	    --liberty $(REV2_VIEWS) --hold scan_en=0 --prefix eco_rev2 --out $@)
	@grep -h "^eco_derive:" $(REV2_TOP)/patch.log

$(REV2_SUMS)/eco.sum: $(TOP_SCRIPTS)/eco_rev2.tcl $(REV2_TOP)/patch.tcl $(REV2_START) $(TOP_TIMING) top-force
	$(call top_sum,$(TOP_STAMP))

$(REV2_TOP)/eco.odb: $(REV2_SUMS)/eco.sum
	$(call rev2_stage,eco,$(REV2_ENV) $(TOP_LAYOUT) $(TOP_SCRIPTS)/eco_rev2.tcl)
	@grep -h "^eco_rev2: \(start\|nets\|setup\|slack\|[0-9]\)" $(REV2_TOP)/eco.log

$(REV2_SUMS)/final.sum: $(TOP_SCRIPTS)/final.tcl $(REV2_TOP)/eco.odb $(TOP_TIMING) top-force
	$(call top_sum,$(TOP_STAMP))

$(REV2_TOP)/final/tcu.def: $(REV2_SUMS)/final.sum
	$(call rev2_stage,final,$(REV2_ENV) $(TOP_LAYOUT) $(TOP_SCRIPTS)/final.tcl)
	@head -4 $(REV2_TOP)/final/tcu.timing.rpt

$(REV2_SUMS)/gds.sum: $(TOP_SCRIPTS)/gds.py $(REV2_TOP)/final/tcu.def $(TOP_PART_DEP) top-force
	$(call top_sum,$(TOP_PART_SUMS) $(shell sha256sum $(TOP_PART_GDS) | cut -c1-64))

$(REV2_TOP)/final/tcu.gds: $(REV2_SUMS)/gds.sum
	$(call rev2_stage,gds,$(TOP_STREAM) -rd design=$(REV2_TOP)/final/tcu.def -rd lefs="$(TOP_LEFS)" \
	    -rd cells="$(TOP_GDS_CELLS)" -rd blocks=$(TOP_PART_GDS) -rd empty="fakeregfile_.*" \
	    -rd out=$@ -r $(TOP_SCRIPTS)/gds.py)
	@tail -3 $(REV2_TOP)/gds.log

$(REV2_SUMS)/final_image.sum: $(TOP_SCRIPTS)/image.tcl $(REV2_TOP)/final/tcu.def $(TOP_PART_DEP) top-force
	$(call top_sum,$(TOP_PART_SUMS))

$(REV2_TOP)/tcu_final.png: $(REV2_SUMS)/final_image.sum
	$(call rev2_stage,final_image,TOP_PART_LEF=$(TOP_PART_LEF) TOP_DEF=$(REV2_TOP)/final/tcu.def TOP_IMAGE=$@ \
	    $(TOP_PICTURE) $(TOP_SCRIPTS)/image.tcl)

# ----------------------------------------------------------------------------
# Own checks of revision 2
# ----------------------------------------------------------------------------
# Every own check runs again on the revised top's layout and on the revised
# RTL, with outputs of its own; the flat and power checks read the revised
# top's sign-off run.
REV2_CHECK_DIR := $(or $(BUILD),build)/checks_rev2
REV2_CHECKS     = CHECK_STAGE=final CHECK_DIR=$(REV2_CHECK_DIR) RESET_X_DIR=$(REV2_CHECK_DIR)/reset_x \
                  RESET_X_DESIGN=designs/tcu_rev2.json CHECK_TOP_NETLIST=$(REV2_TOP)/final/tcu.v \
                  CHECK_TOP_DEF=$(REV2_TOP)/final/tcu.def FLAT_OUT=$(REV2_CHECK_DIR)/flat \
                  CHECKS_DIR=$(REV2_CHECK_DIR) CHECKS_TOP_RUN=tcu_rev2 CHECKS_TOP_DIR=$(REV2_TOP) \
                  CHECKS_DESIGN=designs/tcu_rev2.json

.PHONY: rev2-checks

rev2-checks: rev2-sources
	@status=0; \
	$(MAKE) --no-print-directory rev2-formal rev2-formal-fault || status=1; \
	$(MAKE) --no-print-directory own-checks $(REV2_CHECKS) || status=1; \
	$(MAKE) --no-print-directory power-checks $(REV2_CHECKS) || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Hand-off views of revision 2
# ----------------------------------------------------------------------------
# Written by the top's view script from the revised layout, one corner a
# session, into the revised top's final folder.
REV2_VIEW_ENV = TOP_IN=$(REV2_TOP) TOP_VIEWS=$(REV2_TOP)/final TOP_SDC=$(TOP_SDC) \
                TOP_PART_VIEWS=$(TOP_PART_VIEWS) VIEW_HOOKS=$(VIEW_HOOKS)

.PHONY: rev2-views

rev2-views: $(foreach corner,$(TOP_VIEW_CORNERS),$(REV2_TOP)/final/tcu.$(corner).lib) $(REV2_TOP)/final/tcu.lef

$(REV2_SUMS)/views.sum: $(TOP_SCRIPTS)/views.tcl $(REV2_TOP)/final/tcu.def $(TOP_SDC) top-force
	$(call top_sum,$(TOP_VIEW_STAMP))

$(REV2_TOP)/final/tcu.%.lib $(REV2_TOP)/final/tcu.%.spef: $(REV2_SUMS)/views.sum
	$(call rev2_stage,views_$*,TOP_VIEW=$* $(REV2_VIEW_ENV) $(TOP_VIEW_LAYOUT) $(TOP_SCRIPTS)/views.tcl)
	@grep -h "^worst slack" $(REV2_TOP)/views_$*.log

$(REV2_TOP)/final/tcu.lef: $(REV2_SUMS)/views.sum
	$(call rev2_stage,abstract,TOP_VIEW=abstract $(REV2_VIEW_ENV) $(TOP_VIEW_LAYOUT) $(TOP_SCRIPTS)/views.tcl)
