# ============================================================================
# views.mk : layout tool rules of the top's hand-off views
# ============================================================================

# ----------------------------------------------------------------------------
# Command and folders
# ----------------------------------------------------------------------------
# The views change no cell or wire, so the thread count does not move them.
# The folders can be set apart from the layout's, for a trial.
TOP_VIEW_LAYOUT  := laypnr -no_splash -threads 4 -exit
TOP_VIEW_CORNERS := SS TT FF
TOP_VIEW_DIR     ?= $(TOP_DIR)/final
TOP_VIEW_LOGS    ?= $(TOP_DIR)
TOP_VIEW_SUMS    ?= $(TOP_SUMS)

TOP_VIEW_ENV   = TOP_IN=$(TOP_DIR) TOP_VIEWS=$(TOP_VIEW_DIR) TOP_SDC=$(TOP_SDC) TOP_PART_VIEWS=$(TOP_PART_VIEWS) \
                 VIEW_HOOKS=$(VIEW_HOOKS)
TOP_VIEW_PARTS = $(shell sha256sum $(foreach corner,$(TOP_VIEW_CORNERS),$(TOP_PART_VIEWS)/tcu_part.$(corner).lib) \
                     2>/dev/null | cut -c1-64)
TOP_VIEW_STAMP = $(TOP_VIEW_LAYOUT) $(shell laypnr -version 2>/dev/null) $(TOP_VIEW_PARTS) $(shell sha256sum $(VIEW_HOOKS))

.PHONY: top-views

top-views: $(foreach corner,$(TOP_VIEW_CORNERS),$(TOP_VIEW_DIR)/tcu.$(corner).lib) $(TOP_VIEW_DIR)/tcu.lef

# ----------------------------------------------------------------------------
# Views of the final layout
# ----------------------------------------------------------------------------
# The partition's timing views enter by their content, as at every stage.
$(TOP_VIEW_SUMS)/views.sum: $(TOP_SCRIPTS)/views.tcl $(TOP_DIR)/final/tcu.def $(TOP_SDC) top-force
	$(call top_sum,$(TOP_VIEW_STAMP))

# Timing view and parasitics, one corner a session: with several corners
# loaded, the fast view would take the slow clock-to-output.
$(TOP_VIEW_DIR)/tcu.%.lib $(TOP_VIEW_DIR)/tcu.%.spef: $(TOP_VIEW_SUMS)/views.sum
	@echo "top: views $*"
	@mkdir -p $(TOP_VIEW_DIR) $(TOP_VIEW_LOGS)
	@TOP_VIEW=$* $(TOP_VIEW_ENV) $(TOP_VIEW_LAYOUT) $(TOP_SCRIPTS)/views.tcl > $(TOP_VIEW_LOGS)/views_$*.log 2>&1 \
	    || { tail -20 $(TOP_VIEW_LOGS)/views_$*.log; rm -f $(TOP_VIEW_DIR)/tcu.$*.lib $(TOP_VIEW_DIR)/tcu.$*.spef; exit 1; }
	@grep -h "^worst slack" $(TOP_VIEW_LOGS)/views_$*.log

$(TOP_VIEW_DIR)/tcu.lef: $(TOP_VIEW_SUMS)/views.sum
	@echo "top: abstract"
	@mkdir -p $(TOP_VIEW_DIR) $(TOP_VIEW_LOGS)
	@TOP_VIEW=abstract $(TOP_VIEW_ENV) $(TOP_VIEW_LAYOUT) $(TOP_SCRIPTS)/views.tcl > $(TOP_VIEW_LOGS)/abstract.log 2>&1 \
	    || { tail -20 $(TOP_VIEW_LOGS)/abstract.log; rm -f $@; exit 1; }
