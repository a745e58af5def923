# ============================================================================
# top.mk : synthesis and layout commands of the top level
# ============================================================================
# The partitions are hardened apart and stay black boxes here. The top runs
# at a thread count of its own, so that its results repeat on a shared
# machine whatever THREADS says, and takes the tool's own settings from its
# hooks.

TOP_THREADS    := 6
TOP_HOOKS      := tools/top_hooks.tcl
TOP_LAYOUT     := TOP_HOOKS=$(TOP_HOOKS) laypnr -no_splash -threads $(TOP_THREADS) -exit
TOP_TOOL_STAMP := $(shell gatesyn --version 2>/dev/null | head -1) $(shell laypnr -version 2>/dev/null) \
                  $(TOP_LAYOUT) $(shell sha256sum $(TOP_HOOKS))

TOP_SYNTHESIS = $(SYNTHESIS) tools/synth_top.tcl top tcu out $(TOP_DIR) sdc $(TOP_SDC) \
                threads $(TOP_THREADS) macro_libs "$(TOP_MACRO_LIBS)" blackboxes tcu_part \
                rtl "$(TOP_RTL)"

# Register revision 2, synthesized as the top is from the patched copy
REV2_SYNTHESIS = $(SYNTHESIS) tools/synth_top.tcl top tcu out $(REV2_TOP) sdc $(TOP_SDC) \
                 threads $(TOP_THREADS) macro_libs "$(TOP_MACRO_LIBS)" blackboxes tcu_part \
                 rtl "$(REV2_RTL)"
