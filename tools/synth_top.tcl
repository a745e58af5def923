# ============================================================================
# synth_top.tcl : gatesyn synthesis of the top for its layout
# ============================================================================
# Words as for synth.tcl. The four-way pick keeps its module, so that the
# floorplan can place all its cells by name, not only its registers.

set_keep_hierarchy tcu_pick4
source [file join [file dirname [info script]] synth.tcl]
