# ============================================================================
# route.tcl : global route, repair, detailed route and fill
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
set clock_tree_built 1
open_stage cts {SS FF}

set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# Without -allow_congestion the router stops on overflow that it can't clear.
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_report_file $build_dir/route.congestion.rpt -verbose
estimate_parasitics -global_routing
report_figures global_route

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------
# As after the tree, scan_en is free during repair so that shift paths keep
# their hold repair.
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
repair_design
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $route_hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/route.congestion.rpt

read_constraints
estimate_parasitics -global_routing
report_figures repair

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
detailed_route -output_drc $build_dir/route.drc.rpt -verbose 1

check_routing route

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
filler_placement $fill_cells
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
check_supplies
check_macros
check_constraints
save_stage route

# The database is written before extraction, which drops the router's
# patches from it.
extract_parasitics -ext_model_file $rc_rules
write_spef $build_dir/route.spef
read_spef  $build_dir/route.spef
read_constraints
report_figures route
