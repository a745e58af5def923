# ============================================================================
# report.tcl : area use and slow-corner timing of the placed top
# ============================================================================

read_db $::env(TOP_IN)/place.odb
source [file dirname [info script]]/libraries.tcl
read_sdc $::env(TOP_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set out   $::env(TOP_OUT)
file mkdir $out

# ============================================================================
# Areas of the floorplan
# ============================================================================
# Channel edges are taken from the placed partitions, outer edges from the core.
set west_edges  {}
set east_edges  {}
set south_edges {}
set north_edges {}
set blocks      {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "tcu_part"} continue
    set box [$inst getBBox]
    lappend blocks $inst
    lappend west_edges  [$box xMin]
    lappend east_edges  [$box xMax]
    lappend south_edges [$box yMin]
    lappend north_edges [$box yMax]
}
set west_edges  [lsort -integer $west_edges]
set east_edges  [lsort -integer $east_edges]
set south_edges [lsort -integer $south_edges]
set north_edges [lsort -integer $north_edges]

set core     [$block getCoreArea]
set left     [$core xMin]
set bottom   [$core yMin]
set right    [$core xMax]
set top      [$core yMax]
set cross_x0 [lindex $east_edges 0]
set cross_x1 [lindex $west_edges end]
set cross_y0 [lindex $north_edges 0]
set cross_y1 [lindex $south_edges end]
set column_x [lindex $east_edges end]
set strip_y0 [lindex $south_edges 0]
set strip_y1 [lindex $north_edges end]

set areas [list \
    "vertical channel, north arm"    [list $cross_x0 $cross_y1 $cross_x1 $strip_y1] \
    "crossing"                       [list $cross_x0 $cross_y0 $cross_x1 $cross_y1] \
    "vertical channel, south arm"    [list $cross_x0 $strip_y0 $cross_x1 $cross_y0] \
    "horizontal channel, west arm"   [list $left $cross_y0 $cross_x0 $cross_y1] \
    "horizontal channel, east arm"   [list $cross_x1 $cross_y0 $column_x $cross_y1] \
    "north strip"                    [list $left $strip_y1 $column_x $top] \
    "south strip"                    [list $left $bottom $column_x $strip_y0] \
    "east column"                    [list $column_x $bottom $right $top]]

proc overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    set dx [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
    set dy [expr {min($ay1, $by1) - max($ay0, $by0)}]
    expr {$dx > 0 && $dy > 0 ? double($dx) * $dy : 0.0}
}

# Free area is the area less blocks and register files. Cells count by their
# centre, taps and endcaps apart.
set table [open $out/place.areas.rpt w]
set header [format "%-30s %10s %10s %8s %10s %8s" Area "Free um2" "Cells um2" Cells "Taps um2" "Use %"]
puts $table $header
puts $header
foreach {name box} $areas {
    set free  [overlap $box $box]
    set cells 0.0
    set count 0
    set taps  0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set ibox   [$inst getBBox]
        set shape  [list [$ibox xMin] [$ibox yMin] [$ibox xMax] [$ibox yMax]]
        if {[$master isBlock]} {
            set free [expr {$free - [overlap $box $shape]}]
            continue
        }
        set x [expr {([$ibox xMin] + [$ibox xMax]) / 2}]
        set y [expr {([$ibox yMin] + [$ibox yMax]) / 2}]
        lassign $box x0 y0 x1 y1
        if {$x < $x0 || $x >= $x1 || $y < $y0 || $y >= $y1} continue
        set area [expr {double([$master getWidth]) * [$master getHeight]}]
        if {[$master getType] eq "CORE_WELLTAP"} {
            set taps [expr {$taps + $area}]
        } else {
            set cells [expr {$cells + $area}]
            incr count
        }
    }
    set scale [expr {double($dbu) * $dbu}]
    set line [format "%-30s %10.1f %10.1f %8d %10.1f %8.1f" $name \
        [expr {$free / $scale}] [expr {$cells / $scale}] $count [expr {$taps / $scale}] \
        [expr {$free > 0 ? 100.0 * ($cells + $taps) / $free : 0.0}]]
    puts $table $line
    puts $line
}
close $table

# ============================================================================
# Timing at the slow corner
# ============================================================================
set timing $out/place.timing.rpt
report_worst_slack -max -digits 3  > $timing
report_tns -digits 3               >> $timing
report_worst_slack -min -digits 3  >> $timing
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 >> $timing

# Four-way pick loop
set pick [get_cells u_pick/*]
report_checks -path_delay max -from $pick -to $pick -digits 3 >> $timing
set loop [find_timing_paths -path_delay max -from $pick -to $pick]
puts "four-way pick loop: worst setup slack [format %.1f [get_property $loop slack]]"

report_worst_slack -max -digits 3
report_tns -digits 3

# ============================================================================
# Global routing
# ============================================================================
# Overflow near the crossing tells whether the channels carry the merged
# streams. The routes are not kept.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
tee -file $out/place.route.rpt [list \
    global_route -allow_congestion -verbose -congestion_report_file $out/place.congestion.rpt]

# ============================================================================
# Left untimed
# ============================================================================
# Pins of a partition without Liberty are no timing endpoints or starts.
set untimed $out/place.untimed.rpt
set file [open $untimed w]
foreach inst $blocks {
    set inputs  0
    set outputs 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
        if {[$iterm isInputSignal]} {
            incr inputs
        } else {
            incr outputs
        }
    }
    set line "[$inst getName]: $inputs inputs and $outputs outputs untimed"
    if {[get_lib_cells -quiet */tcu_part] ne ""} {
        set line "[$inst getName]: timed by its Liberty view"
    }
    puts $file $line
    puts $line
}
close $file
check_setup -verbose -unconstrained_endpoints >> $untimed
