# ============================================================================
# finish.tcl : final database, DEF, netlist and constraints
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
set clock_tree_built 1
open_stage eco

set final_dir $build_dir/final
file mkdir $final_dir

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
write_db  $final_dir/$design.odb
write_def $final_dir/$design.def

# Every layer in use is blocked over the whole block. The top routes over it
# on M7 and lands its straps on the M6 supply pins.
write_abstract_lef -bloat_occupied_layers $final_dir/$design.lef

# ----------------------------------------------------------------------------
# Netlist and constraints for the top
# ----------------------------------------------------------------------------
# Fill has no signal pins and stays out of the netlist.
write_verilog -remove_cells $fill_cells $final_dir/$design.v
write_sdc $final_dir/$design.sdc
