# ============================================================================
# source_links.tcl : source-link paths of one level and corner
# ============================================================================

set level   $::env(LINKS_LEVEL)
set corner  $::env(LINKS_CORNER)
set out     $::env(LINKS_OUT)
set count   $::env(LINKS_COUNT)
set chosen  [expr {[info exists ::env(LINKS_PATHS)] ? $::env(LINKS_PATHS) : ""}]
set platform $::env(FLOW_HOME)/platforms/asap7

# ============================================================================
# Design
# ============================================================================
proc read_cells {corner} {
    set platform $::env(FLOW_HOME)/platforms/asap7
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {R L SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    read_lef $platform/lef/fakeregfile_64x64.lef
    read_lef $platform/lef/fakeregfile_128x64.lef
    suppress_message STA 1212
    foreach vt {LVT RVT SLVT} {
        foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
            read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib*]
        }
    }
    read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
    read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
}

if {$level ne "flat"} {
    read_cells $corner
}
switch $level {
    part {
        read_def $::env(LINKS_PART_DEF)
        read_spef $::env(LINKS_PART_SPEF)
        set sdc constraints/tcu_part.func.sdc
    }
    top {
        read_lef $::env(LINKS_PART_LEF)
        read_liberty $::env(LINKS_PART_LIB)
        read_def $::env(LINKS_TOP_DEF)
        read_spef $::env(LINKS_TOP_SPEF)
        set sdc constraints/tcu.func.sdc
    }
    flat {
        # The flat check's joined parasitics, one net across each partition pin
        source [file join [file dirname [info script]] flat_design.tcl]
        set early [file join [file dirname $::env(LINKS_FLAT_SPEF)] flat.early.spef]
        read_joined_design $corner $::env(LINKS_TOP_NETLIST) $::env(LINKS_PART_NETLIST) \
            $::env(LINKS_FLAT_SPEF) [expr {[file exists $early] ? $early : ""}]
        set sdc constraints/tcu.func.sdc
    }
    default {
        error "unknown level $level"
    }
}
if {[info exists ::env(LINKS_PART_SDC)] && $level eq "part"} {
    set sdc $::env(LINKS_PART_SDC)
}
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# ============================================================================
# Mean clock arrival of the top's flops
# ============================================================================
# At the partition level the partition's own flops stand in for the top's.
proc clock_mid {pin} {
    expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}
}
set sum 0.0
set flops 0
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    set master [get_property [$pin instance] ref_name]
    if {[string match fakeregfile* $master] || [string match ICG* $master] || $master eq "tcu_part"} continue
    if {$level eq "flat" && [string match u_part* [get_full_name $pin]]} continue
    set sum [expr {$sum + [clock_mid $pin]}]
    incr flops
}
if {!$flops} {
    error "no flops of clk to take the mean arrival from"
}
set top_mean [expr {$sum / $flops}]

# ============================================================================
# Paths
# ============================================================================
# The reports give each path's cells with their delays, and the capture
# clock against the launch reference. The capture register's own mean
# arrival, less the top's, follows each report.
# At the top the partition's own mean arrival is added at its clock pin.
set inside 0.0
if {$level eq "top"} {
    set stream [open $::env(LINKS_PART_INSERTION)]
    set inside [string trim [read $stream]]
    close $stream
}
proc capture_offset {end} {
    foreach name {CLK clk} {
        set pin [get_pins -quiet [file dirname $end]/$name]
        if {$pin ne ""} {
            return [format %.1f [expr {[clock_mid $pin] + $::inside - $::top_mean}]]
        }
    }
    return NA
}

# ============================================================================
# Delay cells on the links
# ============================================================================
# Every cell in the source inputs' cones up to the first register, of which
# the delay cells are counted with their area. The flat design has no single
# block to walk, so it counts none.
set delay_cells -1
set delay_area  0.0
if {$level ne "flat"} {
    set block [ord::get_db_block]
    set dbu   [$block getDefUnits]
    set seen  [dict create]
    set queue {}
    foreach bterm [$block getBTerms] {
        if {[string match src_valid* [$bterm getName]] || [string match src_data* [$bterm getName]]} {
            lappend queue [$bterm getNet]
        }
    }
    set delay_cells 0
    while {[llength $queue]} {
        set net   [lindex $queue end]
        set queue [lrange $queue 0 end-1]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[dict exists $seen [$inst getName]]} continue
            dict set seen [$inst getName] 1
            set master [$inst getMaster]
            if {[$master isBlock] || [$master isSequential]} continue
            if {[string match HB* [$master getName]]} {
                incr delay_cells
                set delay_area [expr {$delay_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        }
    }
}

set sources [get_ports {src_valid* src_data*}]
set file [open $out w]
puts $file [format "LEVEL %s CORNER %s TOP_MEAN %.2f FLOPS %d DELAY_CELLS %d DELAY_AREA %.2f" \
    $level $corner $top_mean $flops $delay_cells $delay_area]
set requests {}
if {$chosen eq ""} {
    foreach {kind delay} {setup max hold min} {
        foreach path [find_timing_paths -from $sources -path_delay $delay -group_path_count $count -endpoint_path_count 1] {
            set end [get_full_name [get_property $path endpoint]]
            set start [get_full_name [get_property $path startpoint]]
            lappend requests $kind $start $end
        }
    }
} else {
    set stream [open $chosen]
    foreach line [split [read $stream] \n] {
        if {[llength $line] == 3} {
            lappend requests {*}$line
        }
    }
    close $stream
}
foreach {kind start end} $requests {
    set delay [expr {$kind eq "setup" ? "max" : "min"}]
    set target [get_pins -quiet $end]
    if {$target eq ""} {
        set target [get_ports $end]
    }
    puts $file "PATH $kind $start $end OFFSET [capture_offset $end]"
    with_output_to_variable text [list report_checks -from [get_ports $start] -to $target \
        -path_delay $delay -digits 1 -format full]
    puts $file $text
    puts $file "END"
}
close $file
puts "LINKS done"
