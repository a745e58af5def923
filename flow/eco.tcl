# ============================================================================
# eco.tcl : last timing repair on the extracted, routed layout
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
set clock_tree_built 1
open_stage route {SS FF}
read_spef $build_dir/route.spef
read_constraints

set_dont_use $dont_use_cells
unset_dont_use $hold_cells
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Only a layout that misses a margin on its extracted wires is changed; any
# other passes through as it is.
set setup_slack [worst_slack -max]
set hold_slack  [worst_slack -min]
puts [format "eco: setup %.1f ps, hold %.1f ps before" $setup_slack $hold_slack]

if {$setup_slack < $eco_setup_margin || $hold_slack < $eco_hold_margin} {
    remove_fillers
    global_route -start_incremental
    repair_timing -setup -setup_margin $eco_setup_margin
    repair_timing -hold -hold_margin $eco_hold_margin
    detailed_placement
    global_route -end_incremental

    detailed_route -output_drc $build_dir/eco.drc.rpt -verbose 1
    check_routing eco

    filler_placement $fill_cells
    global_connect
    check_placement -verbose
}

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
read_constraints
check_supplies
check_macros
check_constraints
save_stage eco

extract_parasitics -ext_model_file $rc_rules
write_spef $build_dir/eco.spef
read_spef  $build_dir/eco.spef
read_constraints
report_figures eco
