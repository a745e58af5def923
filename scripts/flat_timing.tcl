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
read_flat_design $corner $::env(FLAT_TOP_NETLIST) $::env(FLAT_PART_NETLIST) \
    $::env(FLAT_TOP_SPEF) $::env(FLAT_PART_SPEF) $instances

# The timer does not join a partition's port net to the top's net beyond the
# pin, so the drivers of partition outputs stay unannotated and the top's
# drivers into a partition partly so. A few other drivers are allowed and
# listed, but more than ten fail the run.
utl::teeStringBegin
report_parasitic_annotation -report_unannotated
set annotation [utl::teeStringEnd]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    error "report_parasitic_annotation gave no count of unannotated drivers"
}

# A partition driver's net: outside when it reaches the top, unloaded when
# it reaches nothing, else inside.
proc driver_reach {name instance} {
    set inst [[ord::get_db_block] findInst [file dirname $name]]
    if {$inst eq "NULL"} {
        return inside
    }
    set net [[$inst findITerm [file tail $name]] getNet]
    if {$net eq "NULL"} {
        return unloaded
    }
    if {[llength [$net getBTerms]]} {
        return outside
    }
    foreach term [$net getITerms] {
        if {![string match $instance/* [[$term getInst] getName]]} {
            return outside
        }
    }
    if {[llength [$net getITerms]] == 1} {
        return unloaded
    }
    return inside
}
set boundary 0
set unused   0
set inner    {}
foreach line [lrange [split [lindex [split [string map {partially \x01} $annotation] \x01] 0] \n] 1 end] {
    if {![regexp {^\s+(\S+)$} $line -> name]} continue
    if {[get_pins -quiet $name] eq ""} {
        set port [get_ports -quiet $name]
        set net [get_nets -quiet $name]
        if {$port ne "" && ($net eq "" || [llength [get_pins -quiet -of_objects $net]] == 0)} {
            incr unused
            continue
        }
        lappend inner $name
        continue
    }
    set reach inside
    regexp {^(u_part\d+)/} $name -> instance
    if {[info exists instance]} {
        set reach [driver_reach $name $instance]
        unset instance
    }
    switch $reach {
        outside  { incr boundary }
        unloaded { incr unused }
        default  { lappend inner $name }
    }
}
figure unannotated_drivers $unannotated
figure unannotated_partition_outputs $boundary
figure unannotated_unloaded $unused
figure partly_annotated_drivers $partial
figure unannotated_other [llength $inner]
set listing [open $out.unannotated.txt w]
puts $listing [join $inner \n]
close $listing
if {[llength $inner] > 10} {
    error "[llength $inner] drivers have no parasitics, such as [lrange $inner 0 4]"
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# Clocks are propagated through the trees of both levels, and the SDC's port
# budgets count from the mean arrival that they give.
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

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
# Clock arrival at the registers of clk
# ----------------------------------------------------------------------------
# Each register's latency is taken midway between its early and late
# arrival, so the derates do not count as skew. Macros and clock gates are
# left out.
set arrivals [open $out.arrivals.tsv w]
puts $arrivals "pin\tlevel\tearly_ps\tlate_ps\tlatency_ps"
set missing 0
set count   0
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    set master [get_property [$pin instance] ref_name]
    if {[string match fakeregfile* $master] || [string match ICG* $master]} continue
    set name  [get_full_name $pin]
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e9} {
        incr missing
        continue
    }
    set level top
    regexp {^(u_part\d+)/} $name -> level
    puts $arrivals [format "%s\t%s\t%.2f\t%.2f\t%.2f" $name $level $early $late [expr {($early + $late) / 2}]]
    incr count
}
close $arrivals
figure clk_registers $count
figure clk_registers_without_arrival $missing

puts "FLAT done"
close $figures
