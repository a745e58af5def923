# ============================================================================
# common.tcl : procedures shared by the partition's stages
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# Any timer warning while the SDC is read means a name matched nothing or a
# command was dropped, and the stage stops there.
proc read_constraints {} {
    utl::teeStringBegin
    read_sdc $::sdc_file
    set messages [utl::teeStringEnd]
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
proc open_stage {name} {
    foreach lib $::slow_libs {
        read_liberty $lib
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
