# ============================================================================
# common.tcl : procedures shared by the partition's stages
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

# Options that only the installed layout tool takes come from the tool layer.
if {[info exists ::env(LAYOUT_HOOKS)]} {
    source $::env(LAYOUT_HOOKS)
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# Any timer warning while the SDC is read means a name matched nothing or a
# command was dropped, and the stage stops there. The fast RVT library's XOR
# arcs differ from the slow one's (STA-1122), which the first timing after
# the tree reports here too, and is left aside.
proc read_constraints {} {
    utl::teeStringBegin
    read_sdc $::sdc_file
    set messages [utl::teeStringEnd]
    regsub -all -line {^.*STA-1122.*$} $messages {} messages
    if {[regexp {\[(WARNING|ERROR) STA-} $messages]} {
        error "constraints: $::sdc_file has warnings"
    }
}

# Every endpoint and port must be timed.
proc check_constraints {} {
    utl::teeStringBegin
    check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay \
        -no_clock -multiple_clock -loops -generated_clocks
    set messages [utl::teeStringEnd]
    if {[string trim $messages] ne ""} {
        error "constraints: check_setup is not clean"
    }
}

# ----------------------------------------------------------------------------
# Databases
# ----------------------------------------------------------------------------
# With several corners each library is read for its own corner.
proc open_stage {name {corners SS}} {
    set ::session_corners $corners
    if {[llength $corners] > 1} {
        define_corners {*}$corners
    }
    foreach corner $corners {
        foreach lib [dict get $::corner_libs $corner] {
            if {[llength $corners] > 1} {
                read_liberty -corner $corner $lib
            } else {
                read_liberty $lib
            }
        }
    }
    read_db $::build_dir/$name.odb
    read_constraints

    # Clock wires are priced as on M5, where the tree will run, since the
    # platform's clock figure is nearly three times M5's resistance.
    source $::platform/setRC.tcl
    set_wire_rc -clock -layer M5
}

proc save_stage {name} {
    write_db  $::build_dir/$name.odb
    write_def $::build_dir/$name.def
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# Each macro is placed and fixed, lies inside the core on the manufacturing
# grid, is turned only as R0 or MY, and overlaps no other.
proc check_macros {} {
    set block [ord::get_db_block]
    set grid  [[ord::get_db_tech] getManufacturingGrid]
    set core  [$block getCoreArea]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            error "macros: $name is not fixed"
        }
        if {[$inst getOrient] ni {R0 MY}} {
            error "macros: $name has orientation [$inst getOrient]"
        }
        set box [$inst getBBox]
        set llx [$box xMin]
        set lly [$box yMin]
        set urx [$box xMax]
        set ury [$box yMax]
        if {$llx < [$core xMin] || $lly < [$core yMin] || $urx > [$core xMax] || $ury > [$core yMax]} {
            error "macros: $name lies outside the core"
        }
        if {$llx % $grid || $lly % $grid} {
            error "macros: $name is off the manufacturing grid"
        }
        foreach {other olx oly oux ouy} $boxes {
            if {$llx < $oux && $olx < $urx && $lly < $ouy && $oly < $ury} {
                error "macros: $name overlaps $other"
            }
        }
        lappend boxes $name $llx $lly $urx $ury
    }
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
# Every supply pin of every instance must sit on its net, and each net must
# form one connected grid down to the rails.
proc check_supplies {} {
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set kind [$iterm getSigType]
            if {$kind ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $kind} {
                error "supplies: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
            }
        }
    }
    foreach net {VDD VSS} {
        check_power_grid -net $net
    }
}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# The router's last violations and the antenna check must both be empty.
proc check_routing {stage} {
    set report [open $::build_dir/$stage.drc.rpt]
    set violations [regexp -all -line {^\s*violation type} [read $report]]
    close $report
    if {$violations} {
        error "$stage: $violations violations after detailed routing"
    }
    set antennas [check_antennas -report_file $::build_dir/$stage.antenna.rpt]
    if {$antennas} {
        error "$stage: $antennas antenna violations"
    }
}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------
# Area, slack at each corner of the session, and the clock tree's spread, in
# STAGE.rpt, with the worst paths beside it.
proc report_figures {stage} {
    set block [ord::get_db_block]
    set dbu   [$block getDefUnits]
    set cells 0
    set area  0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set size [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $size}]
        } elseif {[$master getType] ni {CORE_SPACER CORE_WELLTAP ENDCAP}
                  && ![string match FILLER* [$master getName]] && ![string match TAPCELL* [$master getName]]} {
            incr cells
            set area [expr {$area + $size}]
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]

    set file [open $::build_dir/$stage.rpt w]
    puts $file [format "%-28s %10s" figure value]
    puts $file [format "%-28s %10d" cells $cells]
    puts $file [format "%-28s %10.1f" cell_area_um2 $area]
    puts $file [format "%-28s %10.1f" utilization_pct [expr {100 * ($area + $macro_area) / $core_area}]]
    # A session of one corner has a single scene under another name.
    set several [expr {[llength $::session_corners] > 1}]
    foreach corner $::session_corners {
        set scene [expr {$several ? [list -corner $corner] : {}}]
        puts $file [format "%-28s %10.1f" setup_wns_${corner}_ps [worst_slack -max {*}$scene]]
        puts $file [format "%-28s %10.1f" setup_tns_${corner}_ps [total_negative_slack -max {*}$scene]]
        puts $file [format "%-28s %10.1f" hold_wns_${corner}_ps [worst_slack -min {*}$scene]]
        puts $file [format "%-28s %10.1f" hold_tns_${corner}_ps [total_negative_slack -min {*}$scene]]
        puts $file [format "%-28s %10.1f" insertion_${corner}_ps [mean_clock_arrival clk $corner]]
    }
    close $file
    file delete $::build_dir/$stage.clock.rpt

    foreach corner $::session_corners {
        set scene [expr {$several ? [list -corner $corner] : {}}]
        report_clock_latency {*}$scene >> $::build_dir/$stage.clock.rpt
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $::build_dir/$stage.limits.rpt
    report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 \
        > $::build_dir/$stage.paths.rpt
    report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 \
        >> $::build_dir/$stage.paths.rpt
    puts [read [open $::build_dir/$stage.rpt]]
    puts [read [open $::build_dir/$stage.clock.rpt]]
}
