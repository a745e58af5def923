# ============================================================================
# report.tcl : placement figures and worst paths at the slow corner
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
open_stage place
estimate_parasitics -placement

set block  [ord::get_db_block]
set dbu    [$block getDefUnits]
set report $build_dir/place.rpt

# ----------------------------------------------------------------------------
# Area and cells
# ----------------------------------------------------------------------------
# Taps and endcaps are counted apart, as the utilization target leaves them out.
set cells 0
set taps 0
set slvt 0
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[string match TAPCELL* [$master getName]]} {
        incr taps
        set tap_area [expr {$tap_area + $area}]
    } else {
        incr cells
        set cell_area [expr {$cell_area + $area}]
        if {[string match *_SL [$master getName]]} {
            incr slvt
        }
    }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]

set figures [open $report w]
puts $figures [format "%-28s %10s" figure value]
puts $figures [format "%-28s %10d" cells $cells]
puts $figures [format "%-28s %10d" taps_and_endcaps $taps]
puts $figures [format "%-28s %10.1f" slvt_share_pct [expr {100.0 * $slvt / $cells}]]
puts $figures [format "%-28s %10.1f" cell_area_um2 $cell_area]
puts $figures [format "%-28s %10.1f" tap_area_um2 $tap_area]
puts $figures [format "%-28s %10.1f" macro_area_um2 $macro_area]
puts $figures [format "%-28s %10.1f" core_area_um2 $core_area]
puts $figures [format "%-28s %10.1f" utilization_pct [expr {100 * ($cell_area + $macro_area) / $core_area}]]
puts $figures [format "%-28s %10.1f" utilization_with_taps_pct \
    [expr {100 * ($cell_area + $tap_area + $macro_area) / $core_area}]]

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------
# Ideal clocks: derates and uncertainty from the constraints apply.
puts $figures [format "%-28s %10.1f" setup_wns_ps [worst_slack -max]]
puts $figures [format "%-28s %10.1f" setup_tns_ps [total_negative_slack -max]]
puts $figures [format "%-28s %10.1f" hold_wns_ps  [worst_slack -min]]
close $figures

report_checks -path_delay max -group_path_count 20 -format end  > $build_dir/place.ends.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 \
    > $build_dir/place.paths.rpt

puts [read [open $report]]
