# ============================================================================
# power_report.tcl : flat power of one activity run at the typical corner
# ============================================================================

set out      $::env(POWER_OUT)

proc figure {name value} {
    puts $::figures "FIGURE $name $value"
    flush $::figures
}
set figures [open $out.figures w]

# ----------------------------------------------------------------------------
# Netlists and parasitics
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] flat_design.tcl]
read_flat_design TT $::env(POWER_TOP_NETLIST) $::env(POWER_PART_NETLIST) \
    $::env(POWER_TOP_SPEF) $::env(POWER_PART_SPEF) $::env(POWER_INSTANCES)

# Drivers, loads and the clock period are the mission mode's.
set ::clock_tree_built 1
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Activity
# ----------------------------------------------------------------------------
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)
report_activity_annotation > $out.annotation.rpt

# Pins of standard cells whose activity came from the run
set pins      0
set annotated 0
foreach inst [get_cells -hierarchical *] {
    if {[get_property $inst is_hierarchical]} continue
    if {[string match fakeregfile* [get_property $inst ref_name]]} continue
    foreach pin [get_pins -of_objects $inst] {
        if {[get_property $pin direction] ni {input output}} continue
        incr pins
        if {[lindex [get_property $pin activity] 2] in {saif vcd user}} {
            incr annotated
        }
    }
}
figure pins $pins
figure annotated_pins $annotated

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
# Macros are left out of the standard-cell power. Their own figures are the
# specification's, and their Liberty power is a placeholder.
report_power -digits 6 > $out.power.rpt

set table [open $out.instances.tsv w]
puts $table "instance\tcell\ttotal_w"
set cells  0.0
set macros 0.0
foreach inst [get_cells -hierarchical *] {
    if {[get_property $inst is_hierarchical]} continue
    set cell  [get_property $inst ref_name]
    set watts [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]
    puts $table "[get_full_name $inst]\t$cell\t$watts"
    if {[string match fakeregfile* $cell]} {
        set macros [expr {$macros + $watts}]
    } else {
        set cells [expr {$cells + $watts}]
    }
}
close $table
figure cells_mw  [format %.4f [expr {1e3 * $cells}]]
figure macros_mw [format %.4f [expr {1e3 * $macros}]]

puts "POWER done"
close $figures
