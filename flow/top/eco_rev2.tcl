# ============================================================================
# eco_rev2.tcl : register revision 2 on the routed top
# ============================================================================

read_db $::env(TOP_START)
source [file dirname [info script]]/libraries.tcl

# Settings that only the installed layout tool takes come from the tool layer.
if {[info exists ::env(TOP_HOOKS)]} {
    source $::env(TOP_HOOKS)
}
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
source $platform/setRC.tcl

# Shift paths stay timed beside the mission paths, as in the tree stage.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]

set block [ord::get_db_block]
set db    [ord::get_db]
set out   $::env(TOP_OUT)
file mkdir $out

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}
unset_dont_use {HB*xp67_ASAP7_75t_R}
set_routing_layers -signal M2-M7 -clock M4-M7

# The patch: new registers, new cells and reconnected inputs, derived from
# the resynthesized revision 2 netlist against this layout's netlist.
source $::env(ECO_PATCH)

set report [open $out/eco_rev2.changes.rpt w]
proc note {text} {
    puts $::report $text
    puts "eco_rev2: $text"
}

# ============================================================================
# Start
# ============================================================================
set start_names [dict create]
foreach inst [$block getInsts] {
    if {![string match FILLER* [[$inst getMaster] getName]]} {
        dict set start_names [$inst getName] 1
    }
}
note "start: [dict size $start_names] cells besides fill"

# Start cells that are still there
proc start_insts {} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[dict exists $::start_names [$inst getName]]} {
            lappend found $inst
        }
    }
    return $found
}

remove_fillers
global_route -start_incremental

# ============================================================================
# Nets of the patch
# ============================================================================
# A reference names a net of the layout, a new net, or the clock of the
# register that a new register joins.
set touched_nets {}
proc patch_net {reference} {
    lassign $reference kind name
    if {$kind eq "net"} {
        set net [$::block findNet $name]
        if {$net eq "NULL"} {
            error "the patch names the net $name, which the layout lacks"
        }
    } elseif {$kind eq "new"} {
        set net [$::block findNet $name]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $::block $name]
        }
    } else {
        error "unexpected net reference $reference"
    }
    lappend ::touched_nets [$net getName]
    return $net
}

proc connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "[$inst getName] has no pin $pin"
    }
    if {[$iterm getNet] ne "NULL"} {
        lappend ::touched_nets [[$iterm getNet] getName]
        $iterm disconnect
    }
    $iterm connect $net
    lappend ::touched_nets [$net getName]
}

proc required {inst} {
    set found [$::block findInst $inst]
    if {$found eq "NULL"} {
        error "the layout has no cell $inst"
    }
    return $found
}

# ============================================================================
# New registers
# ============================================================================
# A new register takes the scan twin of its master and joins the chain just
# ahead of the register named as its neighbour, on that register's clock
# leaf and scan enable, so that every chain still flushes.
set neighbours [dict create {u_regs.full_flag$_DFF_P_} {u_regs.age_flag$_DFF_P_}]
set scan_master [$db findMaster SDFHx1_ASAP7_75t_R]
set new_insts {}
foreach register $eco_registers {
    lassign $register name master pins
    if {![dict exists $neighbours $name]} {
        error "no chain neighbour for the new register $name"
    }
    set neighbour [required [dict get $neighbours $name]]
    set inst [odb::dbInst_create $block $scan_master $name]
    lappend new_insts $inst
    foreach pin {CLK SE SI} {
        connect $inst $pin [[$neighbour findITerm $pin] getNet]
    }
    foreach {pin reference} $pins {
        if {$pin in {CLK SE SI}} continue
        connect $inst $pin [patch_net $reference]
    }
    connect $neighbour SI [[$inst findITerm QN] getNet]
    lassign [$neighbour getLocation] x y
    $inst setLocation $x $y
    note "register $name ([$scan_master getName]): clock and scan enable of [$neighbour getName],\
          scan chain ahead of it"
}

# ============================================================================
# New cells
# ============================================================================
foreach cell $eco_cells {
    lassign $cell name master pins origin
    set found [$db findMaster $master]
    if {$found eq "NULL"} {
        error "no master $master for $name"
    }
    set inst [odb::dbInst_create $block $found $name]
    lappend new_insts $inst
    foreach {pin reference} $pins {
        connect $inst $pin [patch_net $reference]
    }

    # A copy of a cell of the four-way pick joins its placement region, so
    # that it loads the pick's nets no more than the cells there do.
    if {[string match u_pick/* $origin]} {
        [$block findGroup pick] addInst $inst
    }
    note "cell $name ($master): $origin"
}

# ============================================================================
# Reconnected inputs
# ============================================================================
set old_nets {}
foreach item $eco_reconnect {
    lassign $item name pin old reference
    set inst [required $name]
    set current [[$inst findITerm $pin] getNet]
    if {$current eq "NULL" || [$current getName] ne $old} {
        error "$name/$pin is not on $old as the patch expects"
    }
    connect $inst $pin [patch_net $reference]
    lappend old_nets $current
    note "input $name/$pin: from $old to [lindex $reference 1]"
}

# ============================================================================
# Cells left without a load
# ============================================================================
# Only the old cones of the reconnected inputs are swept, from their nets
# back, and only logic cells go.
set removed {}
set destroyed_nets {}
set queue $old_nets
while {[llength $queue]} {
    set net   [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[$net isSpecial] || [llength [$net getBTerms]]} continue
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads || $driver eq ""} continue
    set master [$driver getMaster]
    if {[$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ASYNC|ICG|TAP)} [$master getName]]} continue
    set inputs {}
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs [$iterm getNet]
        }
    }
    note "removed [$driver getName] ([$master getName]): no load after the change"
    lappend removed [$driver getName]
    lappend destroyed_nets [$net getName]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    foreach input $inputs {
        lappend touched_nets [$input getName]
        lappend queue $input
    }
}

# ============================================================================
# Placement of the new cells
# ============================================================================
# Each new cell starts at the centre of the cells that it connects to, old
# ones and new ones already placed, and the legalizer moves it to free sites
# nearby while every other cell stays.
set located {}
foreach inst $new_insts {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        lappend located $inst
    }
}
for {set pass 0} {[llength $located] < [llength $new_insts]} {incr pass} {
    if {$pass > [llength $new_insts]} {
        error "new cells without a placed cell in reach"
    }
    foreach inst $new_insts {
        if {[lsearch -exact $located $inst] >= 0} continue
        set x 0
        set y 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                if {$other_inst eq $inst || [[$other_inst getMaster] isBlock]} continue
                if {[lsearch -exact $new_insts $other_inst] >= 0 && [lsearch -exact $located $other_inst] < 0} continue
                lassign [$other_inst getLocation] other_x other_y
                incr x $other_x
                incr y $other_y
                incr count
            }
        }
        if {$count} {
            $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
            lappend located $inst
        }
    }
}
foreach inst $new_insts {
    $inst setPlacementStatus PLACED
}

set held {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $new_insts $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
global_connect
detailed_placement

# The new cells keep the sizes that synthesis gave them beside each other, so
# the long nets that they drive here get buffers and sizes of their own. The
# start cells are not touched, and no hold buffer serves as a repeater.
# Timing is repaired only after routing, on extracted wires: on placement
# estimates the repair chases ends that the change does not reach (scan
# outputs 17 ps short there and met once routed) and adds a dozen buffers.
set masters {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
foreach inst [start_insts] {
    $inst setDoNotTouch 1
}

# Only the nets of the change are repaired. A start net that placement
# estimates put near a limit would otherwise get buffers in the busy channel
# at the pick, and the router would move the nets around them.
set change_nets {}
foreach inst $new_insts {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            dict set change_nets [$net getName] 1
        }
    }
}
set fenced {}
foreach net [$block getNets] {
    if {![$net isSpecial] && ![dict exists $change_nets [$net getName]] && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend fenced $net
    }
}
set_dont_use {HB*_ASAP7_75t_*}
estimate_parasitics -placement
repair_design
unset_dont_use {HB*xp67_ASAP7_75t_R}
foreach net $fenced {
    $net setDoNotTouch 0
}
foreach inst $held {
    if {[dict get $masters [$inst getName]] ne [[$inst getMaster] getName]} {
        error "the repair of the new nets resized the start cell [$inst getName]"
    }
}
foreach inst [$block getInsts] {
    if {![dict exists $masters [$inst getName]]} {
        lappend new_insts $inst
        note "buffer [$inst getName] ([[$inst getMaster] getName]) on a net of the change"
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
foreach inst $new_insts {
    lassign [$inst getLocation] x y
    note [format "placed %s at %.3f %.3f" [$inst getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

# ============================================================================
# Routing of the changed nets
# ============================================================================
# Every net of a new cell or buffer is routed again, the nets that the
# repair split too.
foreach inst $new_insts {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            lappend touched_nets [$net getName]
        }
    }
}
set touched_nets [lsort -unique $touched_nets]
set rerouted 0
foreach name $touched_nets {
    if {$name in $destroyed_nets} continue
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "the touched net $name is gone"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
note "nets to route: $rerouted"
global_route -end_incremental

detailed_route \
    -bottom_routing_layer M2 \
    -top_routing_layer    M7 \
    -output_drc           $out/eco_rev2.drc.rpt \
    -verbose              1
set file    [open $out/eco_rev2.drc.rpt]
set markers [regexp -all -line {^\s*violation type} [read $file]]
close $file
note "$markers violations after detailed routing"

# ============================================================================
# Timing on extracted wires
# ============================================================================
set setup_margin 5
set hold_margin  4

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/eco_rev2.spef
read_spef  $out/eco_rev2.spef
set setup_slack [worst_slack -max]
set hold_slack  [worst_slack -min]
note [format "setup %.1f ps, hold %.1f ps after the change" $setup_slack $hold_slack]
report_checks -path_delay max -group_path_count 5 -digits 1 -fields {slew cap fanout} > $out/eco_rev2.setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 -fields {slew cap fanout} > $out/eco_rev2.hold.rpt

# Slack at the inputs that the change reached
set changed_ends {}
foreach register $eco_registers {
    lappend changed_ends "[lindex $register 0]/D"
}
foreach item $eco_reconnect {
    lappend changed_ends "[lindex $item 0]/[lindex $item 1]"
}
foreach end $changed_ends {
    set pin [get_pins [string map {[ \\[ ] \\]} $end]]
    set setup [get_property [lindex [find_timing_paths -to $pin -path_delay max] 0] slack]
    set hold  [get_property [lindex [find_timing_paths -to $pin -path_delay min] 0] slack]
    note [format "slack at %s: setup %.1f ps, hold %.1f ps" $end $setup $hold]
    report_checks -to $pin -path_delay max -digits 1 -fields {slew cap fanout} >> $out/eco_rev2.changed.rpt
}

# A miss of a margin is repaired with new buffers alone, so that no start
# cell moves.
if {($setup_slack < $setup_margin || $hold_slack < $hold_margin) && ![info exists ::env(ECO_NO_REPAIR)]} {
    global_route -start_incremental
    set before [llength [$block getInsts]]
    # Each repair runs only on its own miss, since the hold repair also pads
    # ends that meet their margin.
    if {$setup_slack < $setup_margin} {
        repair_timing -setup -setup_margin $setup_margin
    }
    if {$hold_slack < $hold_margin} {
        repair_timing -hold -hold_margin $hold_margin
    }
    set held {}
    foreach inst [start_insts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    global_route -end_incremental
    detailed_route \
        -bottom_routing_layer M2 \
        -top_routing_layer    M7 \
        -output_drc           $out/eco_rev2.repair.drc.rpt \
        -verbose              1
    note "repair: [expr {[llength [$block getInsts]] - $before}] cells added"
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $out/eco_rev2.spef
    read_spef  $out/eco_rev2.spef
    note [format "setup %.1f ps, hold %.1f ps after repair" [worst_slack -max] [worst_slack -min]]
}

set antennas [check_antennas -report_file $out/eco_rev2.antenna.rpt]
note "$antennas antenna violations"

foreach inst [start_insts] {
    $inst setDoNotTouch 0
}
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose

# ============================================================================
# Checkpoint
# ============================================================================
close $report
write_db  $out/eco.odb
write_def $out/eco.def
