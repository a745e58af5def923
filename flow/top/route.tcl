# ============================================================================
# route.tcl : global and detailed routing, antennas and fill
# ============================================================================

read_db $::env(TOP_IN)/cts.odb
source [file dirname [info script]]/libraries.tcl

# Settings that only the installed layout tool takes come from the tool layer.
if {[info exists ::env(TOP_HOOKS)]} {
    source $::env(TOP_HOOKS)
}
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

# Shift paths stay timed beside the mission paths, as in the tree stage.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]

set block [ord::get_db_block]
set out   $::env(TOP_OUT)

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}

# ============================================================================
# Global routing
# ============================================================================
# Signals stay on M7 and below, and M8 and M9 carry only the supply grid.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# Without -allow_congestion any overflow stops the stage here.
global_route -congestion_report_file $out/route.congestion.rpt -verbose

# ============================================================================
# Repair on global routes
# ============================================================================
# No repair_design here: it reads the detours of the first routes round the
# crossing as long wires, and the thousands of buffers that it then adds
# crowd the crossing past what the router can fill.
# Margins: global routes read setup 15 ps short of the sign-off's at 99% of
# the ends, and hold 3.6 ps long on the mean (runs/stage_margins.rst).
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -setup_margin 0
# The source inputs are kept as placed, but may take hold buffers between
# their port buffer and the partition pin.
set links {}
foreach bterm [[ord::get_db_block] getBTerms] {
    if {![string match src_* [$bterm getName]] || [$bterm getIoType] ne "INPUT"} continue
    foreach iterm [[$bterm getNet] getITerms] {
        set net [[[$iterm getInst] getFirstOutput] getNet]
        if {[$net isDoNotTouch]} {
            $net setDoNotTouch 0
            lappend links $net
        }
    }
}
repair_timing -hold -hold_margin 4
foreach net $links {
    $net setDoNotTouch 1
}
detailed_placement
global_route -end_incremental

check_placement -verbose
estimate_parasitics -global_routing
set report $out/route.timing.rpt
tee -file $report {report_worst_slack -max -digits 1}
tee -append -file $report {report_tns -max -digits 1}
tee -append -file $report {report_worst_slack -min -digits 1}
tee -append -file $report {report_tns -min -digits 1}

# ============================================================================
# Detailed routing
# ============================================================================
detailed_route \
    -bottom_routing_layer M2 \
    -top_routing_layer    M7 \
    -output_drc           $out/route.drc.rpt \
    -verbose              1

set file    [open $out/route.drc.rpt]
set markers [regexp -all -line {^\s*violation type} [read $file]]
close $file
puts "route: $markers violations after detailed routing"

# ============================================================================
# Antennas
# ============================================================================
set antennas [check_antennas -report_file $out/route.antenna.rpt]
puts "route: $antennas antenna violations"

# ============================================================================
# Fill
# ============================================================================
# Fillers close every gap in the rows, so that the wells and rails run on.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose

# ============================================================================
# Checkpoint
# ============================================================================
write_db  $out/route.odb
write_def $out/route.def
