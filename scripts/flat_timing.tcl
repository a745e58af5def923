# ============================================================================
# flat_timing.tcl : one mode and corner of the flat design
# ============================================================================

set corner    $::env(FLAT_CORNER)
set out       $::env(FLAT_OUT)
set instances $::env(FLAT_INSTANCES)

proc figure {name value} {
    puts $::figures "FIGURE $name $value"
    flush $::figures
}
set figures [open $out.figures w]

# ----------------------------------------------------------------------------
# Netlists and parasitics
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] flat_design.tcl]
read_joined_design $corner $::env(FLAT_TOP_NETLIST) $::env(FLAT_PART_NETLIST) {*}$::env(FLAT_SPEF)

# Every driver with a load must have its whole net annotated. A driver that
# reaches nothing is counted and let pass, as it ends no path.
utl::teeStringBegin
report_parasitic_annotation -report_unannotated
set annotation [utl::teeStringEnd]
set section     ""
set unannotated {}
set partial     {}
foreach line [split $annotation \n] {
    if {[regexp {^Found (\d+) unannotated drivers} $line -> unannotated_count]} {
        set section unannotated
    } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line -> partial_count]} {
        set section partial
    } elseif {$section ne "" && [regexp {^ (\S+)$} $line -> name]} {
        lappend $section $name
    }
}
if {![info exists unannotated_count] || ![info exists partial_count]
    || $unannotated_count != [llength $unannotated] || $partial_count != [llength $partial]} {
    error "report_parasitic_annotation gave counts that do not match its lists"
}

proc load_count {name} {
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
        set net [get_nets -quiet -of_objects $pin]
    } else {
        set term [[ord::get_db_block] findBTerm $name]
        if {$term eq "NULL" || [$term getNet] eq "NULL"} {
            return 0
        }
        set net [get_nets -quiet [[$term getNet] getName]]
    }
    if {$net eq ""} {
        return 0
    }
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    set ports [get_ports -quiet -of_objects $net -filter "direction == output"]
    return [expr {[llength $loads] + [llength $ports]}]
}
set loaded {}
foreach name $unannotated {
    if {[load_count $name] > 0} {
        lappend loaded $name
    }
}
figure unannotated_drivers $unannotated_count
figure unannotated_unloaded [expr {$unannotated_count - [llength $loaded]}]
figure unannotated_loaded [llength $loaded]
figure partly_annotated_drivers $partial_count
set listing [open $out.unannotated.txt w]
puts $listing [join [concat $loaded $partial] \n]
close $listing
if {[llength $loaded] || $partial_count} {
    set missing [concat $loaded $partial]
    puts "FLAT missing parasitics: [llength $loaded] drivers with loads have none and $partial_count\
          have only part of their net, with no bound from the layout, such as [lrange $missing 0 4]"
    error "drivers without parasitics"
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# Clocks are propagated through the trees of both levels, and the SDC's port
# budgets count from the mean arrival that they give.
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# A planted fault of the skew check: one sink's clock net given a delay
if {[info exists ::env(FLAT_LATE_PIN)] && $::env(FLAT_LATE_PIN) ne ""} {
    lassign [split $::env(FLAT_LATE_PIN) =] name delay
    set late_pin {}
    foreach instance [get_cells -hierarchical -filter "ref_name=~fakeregfile*"] {
        foreach pin [get_pins -of_objects $instance] {
            if {[get_full_name $pin] eq $name} {
                set late_pin $pin
            }
        }
    }
    if {$late_pin eq ""} {
        error "no register file pin $name for the planted delay"
    }
    set driver {}
    foreach pin [get_pins -of_objects [get_nets -of_objects $late_pin]] {
        if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "output"} {
            set driver $pin
        }
    }
    if {$driver eq ""} {
        error "no driver of $name for the planted delay"
    }
    set_assigned_delay -net -from $driver -to $late_pin $delay
    puts "planted: [get_full_name $driver] to $name delayed $delay ps"
}

# ----------------------------------------------------------------------------
# Registers without a clock
# ----------------------------------------------------------------------------
# Every register and register file of both levels must see a clock edge in
# each mode. Clock gates are counted by their registers.
set clocked   0
set unclocked {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[string match ICG* [get_property [$pin instance] ref_name]]} continue
    set late [get_property $pin arrival_max_rise]
    if {[string is double -strict $late] && abs($late) < 1e9} {
        incr clocked
    } else {
        lappend unclocked [get_full_name $pin]
    }
}
figure registers_clocked $clocked
figure registers_unclocked [llength $unclocked]
set listing [open $out.unclocked.txt w]
puts $listing [join $unclocked \n]
close $listing

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------
figure setup_wns_ps [format %.1f [worst_slack -max]]
figure setup_tns_ps [format %.1f [total_negative_slack -max]]
figure hold_wns_ps  [format %.1f [worst_slack -min]]
figure hold_tns_ps  [format %.1f [total_negative_slack -min]]

report_checks -path_delay max -group_path_count 10 -digits 1 -fields {slew cap fanout} > $out.setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 -fields {slew cap fanout} > $out.hold.rpt

# ----------------------------------------------------------------------------
# Slack by where the path starts and ends
# ----------------------------------------------------------------------------
# Each endpoint counts with its worst path: a partition end when that path
# starts and ends in one partition instance, a top end when both are at the
# top, and a crossing end otherwise. The partition has no path from an input
# to an output, so no top path runs through it.
proc level {pin} {
    set name [get_full_name $pin]
    foreach instance $::instances {
        if {[string match $instance/* $name]} {
            return $instance
        }
    }
    return top
}
foreach {kind delay} {setup max hold min} {
    set worst {}
    foreach class {top crossing partition scan} {
        dict set ends  $class 0
        dict set fails $class 0
    }
    foreach path [find_timing_paths -path_delay $delay -group_path_count 10000000 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        set start [get_property $path startpoint]
        set end   [get_property $path endpoint]
        set from  [level $start]
        set to    [level $end]
        if {$from ne $to} {
            set class crossing
        } elseif {$from eq "top"} {
            set class top
        } else {
            set class partition
        }
        dict incr ends $class
        if {$slack < 0} {
            dict incr fails $class
        }
        if {![dict exists $worst $class] || $slack < [lindex [dict get $worst $class] 0]} {
            dict set worst $class [list $slack $start $end]
        }

        # Scan segments that cross a partition pin end at a scan input or at
        # a scan output port.
        set end_name [get_full_name $end]
        if {$class eq "crossing" && ([string match */SI $end_name] || [string match scan_out* $end_name])} {
            dict incr ends scan
            if {![dict exists $worst scan] || $slack < [lindex [dict get $worst scan] 0]} {
                dict set worst scan [list $slack $start $end]
            }
        }
    }
    set report $out.$kind.classes.rpt
    close [open $report w]
    figure scan_crossing_${kind}_ends [dict get $ends scan]
    if {[dict exists $worst scan]} {
        lassign [dict get $worst scan] slack start end
        figure scan_crossing_${kind}_wns_ps [format %.1f $slack]
        set stream [open $out.scan.rpt [expr {$kind eq "setup" ? "w" : "a"}]]
        puts $stream "Worst $kind scan segment across a partition pin: [get_full_name $start] to [get_full_name $end]"
        close $stream
        report_checks -path_delay $delay -from $start -to $end -digits 1 -fields {slew cap fanout} >> $out.scan.rpt
    }
    foreach class {top crossing partition} {
        figure ${kind}_ends_$class [dict get $ends $class]
        figure ${kind}_failing_ends_$class [dict get $fails $class]
        if {![dict exists $worst $class]} continue
        lassign [dict get $worst $class] slack start end
        figure ${kind}_wns_${class}_ps [format %.1f $slack]
        set stream [open $report a]
        puts $stream "Worst $class end: [get_full_name $start] to [get_full_name $end]"
        close $stream
        report_checks -path_delay $delay -from $start -to $end -digits 1 -fields {slew cap fanout} >> $report
    }
}

# ----------------------------------------------------------------------------
# Clock arrival at the sinks of clk
# ----------------------------------------------------------------------------
# Every clock pin of clk that ends a timing path is a sink: the flip-flops
# and the register files' ports clocked by clk. The clock gates are tree
# cells and count only through the sinks behind them. Each sink's latency is
# taken midway between its early and late arrival, so the derates do not
# count as skew.
set arrivals [open $out.arrivals.tsv w]
puts $arrivals "pin\tlevel\tkind\tearly_ps\tlate_ps\tlatency_ps"
set missing 0
set count   0
set regfile_pins 0
set sum     0.0
set sinks   {}
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    set master [get_property [$pin instance] ref_name]
    if {[string match ICG* $master] || [string match fakeregfile* $master]} continue
    lappend sinks $pin flop
}

# The timer gives one clock pin of each register file, so both ports are
# taken by their names, each if clk reaches it.
foreach instance [get_cells -hierarchical -filter "ref_name=~fakeregfile*"] {
    foreach pin [get_pins -of_objects $instance] {
        if {[get_property $pin lib_pin_name] ni {wclk rclk}} continue
        if {[lsearch -exact [get_full_name [get_property $pin clocks]] clk] < 0} continue
        lappend sinks $pin regfile
    }
}
foreach {pin kind} $sinks {
    set name  [get_full_name $pin]
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e9} {
        incr missing
        continue
    }
    set latency [expr {($early + $late) / 2}]
    puts $arrivals [format "%s\t%s\t%s\t%.2f\t%.2f\t%.2f" $name [level $pin] $kind $early $late $latency]
    if {$kind eq "regfile"} {
        incr regfile_pins
        continue
    }
    incr count
    set sum [expr {$sum + $latency}]
    if {$count == 1 || $latency < $lowest} {
        set lowest $latency
    }
    if {$count == 1 || $latency > $highest} {
        set highest $latency
    }
}
close $arrivals
figure clk_registers $count
figure clk_registers_without_arrival $missing
figure clk_regfile_pins $regfile_pins
if {$count} {
    figure clk_insertion_mean_ps [format %.1f [expr {$sum / $count}]]
    figure clk_skew_ps [format %.1f [expr {$highest - $lowest}]]
}

puts "FLAT done"
close $figures
