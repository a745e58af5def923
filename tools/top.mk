# ============================================================================
# top.mk : synthesis command for the top level's layout
# ============================================================================
# The partitions are hardened apart and stay black boxes here.

TOP_SYNTHESIS = $(SYNTHESIS) tools/synth_top.tcl top tcu out $(TOP_DIR) sdc $(TOP_SDC) \
                threads $(THREADS) macro_libs "$(TOP_MACRO_LIBS)" blackboxes tcu_part \
                rtl "$(TOP_RTL)"
