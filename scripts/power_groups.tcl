# ============================================================================
# power_groups.tcl : power of every cell, flop clock pins apart
# ============================================================================

set out $::env(POWER_OUT)

# ----------------------------------------------------------------------------
# Design and activity, as in the power ratio check
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] flat_design.tcl]
read_flat_design TT $::env(POWER_TOP_NETLIST) $::env(POWER_PART_NETLIST) \
    $::env(POWER_TOP_SPEF) $::env(POWER_PART_SPEF) $::env(POWER_INSTANCES)

set ::clock_tree_built 1
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]

read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)

# ----------------------------------------------------------------------------
# Flops and their pins
# ----------------------------------------------------------------------------
set flops [dict create]
foreach pin [all_registers -edge_triggered -output_pins] {
    set inst [$pin instance]
    set cell [get_property $inst ref_name]
    if {[string match ICG* $cell] || [string match fakeregfile* $cell]} continue
    dict lappend flops [get_full_name $inst] $pin
}
if {![dict size $flops]} {
    error "no flops found"
}

# Toggle rate of each flop output, in transitions per clock cycle: the
# clock port toggles twice a cycle.
set port_activity [get_property [get_ports clk] activity]
if {[lindex $port_activity 2] ni {saif vcd user clock}} {
    error "clk has no activity: $port_activity"
}
set port_density [lindex $port_activity 0]
puts "POWER clk density $port_density"

proc watts {inst} {
    return [lrange [sta::instance_power $inst [sta::cmd_scene]] 0 2]
}

# ----------------------------------------------------------------------------
# Whole power of every cell
# ----------------------------------------------------------------------------
set rows [dict create]
foreach inst [get_cells -hierarchical *] {
    if {[get_property $inst is_hierarchical]} continue
    dict set rows [get_full_name $inst] [list [get_property $inst ref_name] {*}[watts $inst]]
}

set toggles [dict create]
dict for {name pins} $flops {
    set rate 0.0
    foreach pin $pins {
        set activity [get_property $pin activity]
        set rate [expr {max($rate, 2.0 * [lindex $activity 0] / $port_density)}]
    }
    dict set toggles $name $rate
}

# ----------------------------------------------------------------------------
# Flops with only the clock pin active
# ----------------------------------------------------------------------------
# Every data, scan and output pin of a flop is held still, so the flop's
# internal power is what its clock pin draws.
set still [concat [all_registers -edge_triggered -data_pins] [all_registers -edge_triggered -output_pins]]
set_power_activity -pins $still -activity 0 -duty 0
set clock_pin [dict create]
dict for {name pins} $flops {
    dict set clock_pin $name [lindex [watts [get_cells $name]] 0]
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------
set table [open $out.cells.tsv w]
puts $table [join {instance cell internal_w switching_w leakage_w clock_pin_w q_toggles} \t]
dict for {name row} $rows {
    if {[dict exists $clock_pin $name]} {
        lappend row [dict get $clock_pin $name] [format %.5f [dict get $toggles $name]]
    } else {
        lappend row - -
    }
    puts $table [join [list $name {*}$row] \t]
}
close $table
puts "POWER done [dict size $rows] cells, [dict size $flops] flops"
