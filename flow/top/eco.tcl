# ============================================================================
# eco.tcl : last timing repair of the routed top
# ============================================================================

read_db $::env(TOP_IN)/route.odb
source [file dirname [info script]]/libraries.tcl

# Settings that only the installed layout tool takes come from the tool layer.
if {[info exists ::env(TOP_HOOKS)]} {
    source $::env(TOP_HOOKS)
}
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
source $platform/setRC.tcl

# Shift paths stay timed beside the mission paths, as in the tree stage.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]

set block [ord::get_db_block]
set out   $::env(TOP_OUT)

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}
unset_dont_use {HB*xp67_ASAP7_75t_R}
set_routing_layers -signal M2-M7 -clock M4-M7

# ============================================================================
# Timing on extracted wires
# ============================================================================
# Extraction reads setup 1.1 ps and hold 5.8 ps long of the sign-off's (99%
# of the ends, runs/stage_margins.rst).
set setup_margin 2
set hold_margin  6

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/eco_before.spef
read_spef  $out/eco_before.spef

set setup_slack [worst_slack -max]
set hold_slack  [worst_slack -min]
puts [format "eco: setup %.1f ps, hold %.1f ps before" $setup_slack $hold_slack]

# ============================================================================
# Repair
# ============================================================================
# Only a layout that misses a margin on its extracted wires is changed. The
# source links keep their port buffers and wires as placed.
if {$setup_slack < $setup_margin || $hold_slack < $hold_margin} {
    remove_fillers
    global_route -start_incremental
    repair_timing -setup -setup_margin $setup_margin
    repair_timing -hold -hold_margin $hold_margin
    detailed_placement
    global_route -end_incremental

    detailed_route \
        -bottom_routing_layer M2 \
        -top_routing_layer    M7 \
        -output_drc           $out/eco.drc.rpt \
        -verbose              1
    set file    [open $out/eco.drc.rpt]
    set markers [regexp -all -line {^\s*violation type} [read $file]]
    close $file
    puts "eco: $markers violations after detailed routing"

    set antennas [check_antennas -report_file $out/eco.antenna.rpt]
    puts "eco: $antennas antenna violations"

    filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
    global_connect
    check_placement -verbose

    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $out/eco_after.spef
    read_spef  $out/eco_after.spef
    puts [format "eco: setup %.1f ps, hold %.1f ps after" [worst_slack -max] [worst_slack -min]]
}

# ============================================================================
# Checkpoint
# ============================================================================
write_db  $out/eco.odb
write_def $out/eco.def
