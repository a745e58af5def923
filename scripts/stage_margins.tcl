# ============================================================================
# stage_margins.tcl : stage parasitics against the sign-off's, one corner
# ============================================================================

source [file join [file dirname [info script]] .. flow settings.tcl]

set level   $::env(MARGIN_LEVEL)
set corner  $::env(MARGIN_CORNER)
set release $::env(MARGIN_RELEASE)
set out     $::env(MARGIN_OUT)
set delay   [dict get {SS max FF min} $corner]
set check   [dict get {max setup min hold} $delay]

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
set final    $release/$level/final
set database $final/$level.odb
set flow_spef    $final/$level.$corner.spef
set signoff_spef $release/signoff/$level/parasitics/$corner.spef
set sdc      [file join [file dirname [info script]] .. constraints $level.func.sdc]
set inputs   [list $database $flow_spef $signoff_spef $sdc]

# The partition is a timing model at the top, held the same in every run.
if {$level eq "tcu"} {
    set part_lib $release/tcu_part/final/tcu_part.$corner.lib
    lappend inputs $part_lib
    set signal_layers M2-M7
    set clock_layers  M4-M7
}
foreach file $inputs {
    if {![file readable $file] || [file size $file] == 0} {
        error "missing input $file"
    }
}

# ----------------------------------------------------------------------------
# Libraries, layout, constraints
# ----------------------------------------------------------------------------
foreach lib [dict get $corner_libs $corner] {
    read_liberty $lib
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
if {$level eq "tcu"} {
    read_liberty $part_lib
}
read_db $database

set ::clock_tree_built 1
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

# The port budgets count from the register nearest the mean clock arrival,
# which the SDC picks on the parasitics of the moment. Each run reads it
# again on its own parasitics, and then applies them once more, since the
# timer keeps the reduced nets of the first timing through later loads.
proc constrain {apply} {
    eval $apply
    read_sdc $::sdc
    eval $apply
}

# ----------------------------------------------------------------------------
# Slack at every endpoint
# ----------------------------------------------------------------------------
# Output ports are left out, since their budgets are the other level's.
# An endpoint's class is taken from the start of its sign-off path: a
# source link when the path starts at a src_ input, a register file write
# when it ends on a write data pin.
proc endpoint_slacks {delay} {
    set slacks [dict create]
    foreach path [find_timing_paths -path_delay $delay -group_path_count 100000000 -endpoint_path_count 1] {
        set end [get_property $path endpoint]
        if {[$end is_top_level_port]} continue
        set start [get_full_name [get_property $path startpoint]]
        set name  [get_full_name $end]
        set class other
        if {[string match src_* $start]} {
            set class link
        } elseif {[regexp {/wdata_in\[\d+\]$} $name]} {
            set class write
        }
        dict set slacks $name [list [get_property $path slack] $class]
    }
    return $slacks
}

set runs {}

# Placement estimate, as in the tree stage
constrain {estimate_parasitics -placement}
dict set runs placement [endpoint_slacks $delay]

# Global route estimate, as in the route stage. The final database keeps
# the guides of its last global route. Without them, the session routes its
# own copy of the layout globally.
set nets   0
set guided 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    incr nets
    incr guided [expr {[llength [$net getGuides]] > 0}]
}
puts "MARGIN global routes: $guided of $nets signal nets have guides in $database"
if {!$guided} {
    set_routing_layers -signal $signal_layers -clock $clock_layers
    set_global_routing_layer_adjustment $signal_layers $route_adjustment
    global_route -allow_congestion -congestion_report_file $out.congestion.rpt
}
constrain {estimate_parasitics -global_routing}
dict set runs global_route [endpoint_slacks $delay]

# The flow's extraction of the final layout, then the sign-off's. A driver
# without parasitics is let pass only when its net has no load, as do the
# top's unused partition outputs (mrg_key[0] to [2]).
proc loaded_unannotated {} {
    utl::teeStringBegin
    report_parasitic_annotation -report_unannotated
    set annotation [utl::teeStringEnd]
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> count]
        || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
        error "no annotation report"
    }
    set loaded $partial
    foreach line [split $annotation \n] {
        if {![regexp {^ (\S+)$} $line -> name]} continue
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            incr loaded
            continue
        }
        set loads [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
        incr loaded [expr {[llength $loads] > 0}]
    }
    return $loaded
}

foreach {run file} [list extraction $flow_spef signoff $signoff_spef] {
    constrain [list read_spef $file]
    set loaded [loaded_unannotated]
    if {$loaded} {
        error "$file leaves $loaded loaded drivers without parasitics"
    }
    dict set runs $run [endpoint_slacks $delay]
}

# ----------------------------------------------------------------------------
# Optimism of each stage against the sign-off
# ----------------------------------------------------------------------------
# Optimism is the estimate's slack less the sign-off's at one endpoint, so
# a positive figure is slack that the sign-off will not find. Every group
# but the first keeps the endpoints under 100 ps on the sign-off's wires.
proc rank {sorted fraction} {
    set count [llength $sorted]
    set index [expr {max(0, int(ceil($fraction * $count)) - 1)}]
    lindex $sorted $index
}

set reference [dict get $runs signoff]
set table [open $out.slack.tsv w]
puts $table [join {endpoint class signoff placement global_route extraction} \t]
dict for {name entry} $reference {
    lassign $entry slack class
    set row [list $name $class [format %.2f $slack]]
    foreach run {placement global_route extraction} {
        set found [dict get $runs $run]
        lappend row [expr {[dict exists $found $name] ? [format %.2f [lindex [dict get $found $name] 0]] : "-"}]
    }
    puts $table [join $row \t]
}
close $table

set stats [open $out.stats w]
puts $stats [join {level corner check stage group endpoints mean p95 p99 worst} \t]
foreach run {placement global_route extraction} {
    set found [dict get $runs $run]
    foreach group {all near link write} {
        set values {}
        dict for {name entry} $reference {
            lassign $entry slack class
            if {$group ne "all" && $slack >= 100} continue
            if {$group in {link write} && $class ne $group} continue
            if {![dict exists $found $name]} {
                error "$run: no $check path ends at $name"
            }
            lappend values [expr {[lindex [dict get $found $name] 0] - $slack}]
        }
        if {![llength $values]} continue
        set values [lsort -real $values]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        puts $stats [join [list $level $corner $check $run $group [llength $values] [format %.1f $mean] \
                              [format %.1f [rank $values 0.95]] [format %.1f [rank $values 0.99]] \
                              [format %.1f [lindex $values end]]] \t]
    }
}
close $stats

puts "MARGIN worst $check slack [format %.1f [worst_slack -$delay]] ps on the sign-off's parasitics"
puts "MARGIN done"
