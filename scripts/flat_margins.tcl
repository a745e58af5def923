# ============================================================================
# flat_margins.tcl : partition slack alone and inside the flat design
# ============================================================================

set view      $::env(MARGIN_VIEW)
set corner    $::env(MARGIN_CORNER)
set out       $::env(MARGIN_OUT)
set instances $::env(MARGIN_INSTANCES)
set delay     [dict get {SS max FF min} $corner]
set check     [dict get {max setup min hold} $delay]

foreach file [concat $::env(MARGIN_PART_NETLIST) $::env(MARGIN_SPEF) \
                  [expr {$view eq "flat" ? [list $::env(MARGIN_TOP_NETLIST) $out.alone.tsv] : {}}]] {
    if {![file readable $file] || [file size $file] == 0} {
        error "missing input $file"
    }
}

# ----------------------------------------------------------------------------
# Design, parasitics, constraints
# ----------------------------------------------------------------------------
# The same netlists, joined parasitics and clock gate views as the flat
# check, so that only the partition's surroundings differ.
source [file join [file dirname [info script]] flat_design.tcl]
if {$view eq "flat"} {
    read_joined_design $corner $::env(MARGIN_TOP_NETLIST) $::env(MARGIN_PART_NETLIST) $::env(MARGIN_SPEF)
    set sdc constraints/tcu.func.sdc
} else {
    read_cell_views $corner
    read_verilog $::env(MARGIN_PART_NETLIST)
    link_design tcu_part
    read_parasitics $::env(MARGIN_SPEF)
    set sdc constraints/tcu_part.func.sdc
}
# The parasitics are read once more after the SDC, as the sign-off does,
# since the timer keeps the reduced nets of the first timing through later
# loads.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
read_parasitics $::env(MARGIN_SPEF)

# ----------------------------------------------------------------------------
# Partition endpoints
# ----------------------------------------------------------------------------
# Flat, each endpoint inside a partition instance is kept under its name in
# the partition. Alone, the partition's output ports are left out, and the
# class comes from the start of the path as in stage_margins.tcl.
set table [open $out.$view.tsv w]
foreach path [find_timing_paths -path_delay $delay -group_path_count 100000000 -endpoint_path_count 1] {
    set end [get_property $path endpoint]
    if {[$end is_top_level_port]} continue
    set name  [get_full_name $end]
    set start [get_full_name [get_property $path startpoint]]
    set slack [format %.2f [get_property $path slack]]
    if {$view eq "alone"} {
        set class other
        if {[string match src_* $start]} {
            set class link
        } elseif {[regexp {/wdata_in\[\d+\]$} $name]} {
            set class write
        }
        puts $table [join [list $name $class $slack] \t]
        continue
    }
    foreach instance $instances {
        if {[string match $instance/* $name]} {
            puts $table [join [list [string range $name [string length $instance/] end] $instance $slack] \t]
        }
    }
}
close $table
if {$view eq "alone"} {
    puts "MARGIN done"
    exit
}

# ----------------------------------------------------------------------------
# Optimism of the partition alone against flat timing
# ----------------------------------------------------------------------------
set alone [dict create]
set stream [open $out.alone.tsv]
while {[gets $stream line] >= 0} {
    lassign [split $line \t] name class slack
    dict set alone $name [list $slack $class]
}
close $stream

set groups [dict create all {} near {} link {} write {}]
set stream [open $out.flat.tsv]
while {[gets $stream line] >= 0} {
    lassign [split $line \t] name instance slack
    if {![dict exists $alone $name]} {
        error "no $check path ends at $name in the partition alone"
    }
    lassign [dict get $alone $name] alone_slack class
    set optimism [expr {$alone_slack - $slack}]
    dict lappend groups all $optimism
    if {$slack >= 100} continue
    dict lappend groups near $optimism
    if {$class ne "other"} {
        dict lappend groups $class $optimism
    }
}
close $stream

proc rank {sorted fraction} {
    set index [expr {max(0, int(ceil($fraction * [llength $sorted])) - 1)}]
    lindex $sorted $index
}
set stats [open $out.stats w]
puts $stats [join {level corner check stage group endpoints mean p95 p99 worst} \t]
dict for {group values} $groups {
    if {![llength $values]} continue
    set values [lsort -real $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts $stats [join [list tcu_part $corner $check alone_in_flat $group [llength $values] [format %.1f $mean] \
                          [format %.1f [rank $values 0.95]] [format %.1f [rank $values 0.99]] \
                          [format %.1f [lindex $values end]]] \t]
}
close $stats
puts "MARGIN done"
