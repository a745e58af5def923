# ============================================================================
# cts.tcl : clock trees and timing repair of the top
# ============================================================================

read_db $::env(TOP_IN)/place.odb
source [file dirname [info script]]/libraries.tcl

# Settings that only the installed layout tool takes come from the tool layer.
set tree_options {}
if {[info exists ::env(TOP_HOOKS)]} {
    source $::env(TOP_HOOKS)
}
read_sdc $::env(TOP_SDC)
source $platform/setRC.tcl

# Clock wires are priced as on M5, where the tree runs, since the platform's
# clock figure is nearly three times M5's resistance.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}
set_routing_layers -signal M2-M7 -clock M4-M7
set views_ready [expr {[file exists [file join $::env(TOP_PART_VIEWS) tcu_part.SS.insertion]]
                       && [file exists [file join $::env(TOP_PART_VIEWS) tcu_part.FF.insertion]]}]

# ============================================================================
# Register file clocks
# ============================================================================
# The tree builder would put the register files on a macro tree of their own,
# clocked well before the flops that write and read them. A clock pin that
# shares its net with flops leaves it here and joins the register tree once
# it stands. A pin behind a clock gate of its own stays, since the gate is a
# sink of the register tree.
set sram_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
    foreach pin {wclk rclk} {
        set iterm [$inst findITerm $pin]
        if {[llength [[$iterm getNet] getITerms]] <= 2} continue
        lappend sram_pins $iterm [$iterm getNet]
        $iterm disconnect
    }
}
puts "clock: [expr {[llength $sram_pins] / 2}] register file clock pins share a net with flops"

# ============================================================================
# Clock gates
# ============================================================================
# The merge gate and the bank gates drive flops as leaves of the tree. The
# wrapper's cell is too weak for a bank of 67, and the builder then hung a
# buffer tree below each gate and balanced every other register to it, so
# these gates take a cell of the same clock pin and five times the drive.
# The register file gates drive a macro pin each and stay as they are.
set gates 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set macro_gate 0
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        incr macro_gate [[[$iterm getInst] getMaster] isBlock]
    }
    if {$macro_gate} continue
    $inst swapMaster [[ord::get_db] findMaster ICGx5_ASAP7_75t_SL]
    incr gates
}
puts "clock: $gates clock gates take ICGx5_ASAP7_75t_SL"

# ============================================================================
# Clock trees
# ============================================================================
# The partitions' clock pins are sinks at the crossing. Where their timing
# views are read, the tree allows for the insertion delay that they give.
# The sign-off holds clock pins to 60 ps at the typical corner. With LVT
# buffers, leaves of 25 to 30 flops spread along the pick's narrow column
# reached 99 ps there. Leaves of 12 under the SLVT buffers gave each head
# buffer bank three levels below its gate, whose flops then came 40 ps
# after the top's mean at SS on the sign-off's extraction and took the skew
# through the hierarchy to 108.6 ps, so the leaves take up to 24 flops
# within 25 um. The buffers are SLVT, as in the
# partitions, so that both trees slow alike from FF to SS; with regular ones
# the partitions' flops sat 16 ps ahead of the top's at SS and 16 ps behind
# at FF.
set_max_transition -clock_path 70 [all_clocks]

# Partition latency
# The builder balances the top's registers against a partition's latest
# register, which its view gives, while the port budgets of both levels
# count from the mean. The top's own registers are asked ahead by the
# difference at SS, so that they land on the partitions' mean.
if {$views_ready} {
    set view [open [file join $::env(TOP_PART_VIEWS) tcu_part.SS.lib]]
    set text [read $view]
    close $view
    if {![regexp {max_clock_tree_path;\s*cell_rise\(\w+\)\s*\{\s*values\("([0-9.]+)} $text -> latest]} {
        error "clock: no max_clock_tree_path in the partition's SS view"
    }
    set view [open [file join $::env(TOP_PART_VIEWS) tcu_part.SS.insertion]]
    set mean [string trim [read $view]]
    close $view
    set ahead [expr {$mean - $latest}]
    set_clock_latency $ahead [all_registers -clock clk -clock_pins]
    puts [format "clock: the top's registers asked %.1f ps ahead of the partitions' latest" $ahead]
}

# The root nets take wider wires: the trunk runs 130 um of M6 from the
# west port to the crossing, and with the default rule the partitions' pins
# were reached at 161 ps at SS on the sign-off's extraction, 154 ps with it.
estimate_parasitics -placement
clock_tree_synthesis \
    -buf_list                     {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL} \
    -root_buf                     BUFx24_ASAP7_75t_SL \
    -sink_clustering_size         24 \
    -sink_clustering_max_diameter 25 \
    -apply_ndr                    root_only \
    {*}$tree_options

# New tree buffers belong to no placement group, so legalizing would push
# those that drive the pick's flops out of its region, one of them 50 um from
# its flops. Each joins the group of the flops that it drives, at their
# centre, for the legalizer to place.
set joined 0
foreach inst [$block getInsts] {
    set output [$inst getFirstOutput]
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]] || $output eq "NULL"
        || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} continue
    set groups {}
    set sum_x  0
    set sum_y  0
    set sinks  0
    foreach iterm [[$output getNet] getITerms] {
        if {[$iterm isOutputSignal]} continue
        lappend groups [[$iterm getInst] getGroup]
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
        incr sinks
    }
    set groups [lsort -unique $groups]
    if {[llength $groups] == 1 && $groups ne "NULL" && [$inst getGroup] eq "NULL"} {
        $groups addInst $inst
        $inst setLocation [expr {$sum_x / $sinks}] [expr {$sum_y / $sinks}]
        $inst setPlacementStatus PLACED
        incr joined
    }
}

puts "clock: $joined tree buffers join their flops' placement group"

# Each register file pin gets a leaf buffer of its own beside the pin, a copy
# of the nearest leaf buffer of its clock, driven from the same net. Hung on
# a leaf net itself, 30 to 40 um away, a pin slowed that leaf's edges to
# twice the clock slew limit. The leaves are the nets of the tree below the
# gated clock that reach flops.
proc tree_leaves {net} {
    set leaves {}
    set flops  0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} {
            incr flops
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            set output [[$inst getFirstOutput] getNet]
            if {$output ne "NULL"} {
                lappend leaves {*}[tree_leaves $output]
            }
        }
    }
    if {$flops} {
        lappend leaves $net
    }
    return $leaves
}

set gap [expr {round(1.0 * $dbu)}]
foreach {iterm root} $sram_pins {
    set macro [$iterm getInst]
    lassign [$iterm getAvgXY] found x y
    set nearest  ""
    set distance 0
    foreach leaf [tree_leaves $root] {
        lassign [[[$leaf getFirstOutput] getInst] getLocation] leaf_x leaf_y
        set length [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$nearest eq "" || $length < $distance} {
            set nearest  [[$leaf getFirstOutput] getInst]
            set distance $length
        }
    }
    if {$nearest eq ""} {
        error "no register tree under [$root getName] for [$macro getName]"
    }

    # A clock small enough to have no tree below its gate takes the pin on
    # the gate's own net.
    if {![regexp {^(BUF|INV)} [[$nearest getMaster] getName]]} {
        $iterm connect [[$nearest getFirstOutput] getNet]
        puts "clock: [$macro getName] on the net of [$nearest getName]"
        continue
    }

    # Outside the pin edge, which faces the logic gap
    set master [$nearest getMaster]
    set box    [$macro getBBox]
    if {$x - [$box xMin] > [$box xMax] - $x} {
        set x [expr {[$box xMax] + $gap}]
    } else {
        set x [expr {[$box xMin] - $gap - [$master getWidth]}]
    }
    set name   "[$macro getName]_[[$iterm getMTerm] getName]"
    set buffer [odb::dbInst_create $block $master ${name}_buffer]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_clock]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
    [$buffer getFirstOutput] connect $net
    $iterm connect $net
    puts [format "clock: %s on a copy of %s, %.1f um away" $name [$nearest getName] [expr {$distance / double($dbu)}]]
}
detailed_placement

# ============================================================================
# Partition clock balance
# ============================================================================
# The builder balances a partition's clock pin to the latency of its latest
# register in the view, which leaves the partition's flops off the top's.
# Source links and the merged stream are timed from the top's mean arrival
# at both levels, so the partitions' mean must lie on it. One buffer stage
# ahead of the clock pins is kept, of the size that brings them closest at
# both corners, or none. The partition's mean arrival at each corner comes
# with its views.
set partition_stage_cells {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L}

# The top's registers, behind the merge and bank gates, land later on the
# sign-off's extraction than on the placement estimate, by 19.1 ps at SS and
# 14.1 ps at FF against the partitions' mean (runs/trees_1_4.rst, run T22).
# The stage is judged with the top's mean moved by as much.
set top_mean_later {SS 19.1 FF 14.1}
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
estimate_parasitics -placement

proc pin_latency {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 6 [get_pins $pin]]
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no rising clock arrival at $pin at $corner"
    }
    expr {($early + $late) / 2}
}

proc partition_offsets {pins} {
    set offsets {}
    foreach corner {SS FF} {
        set file [file join $::env(TOP_PART_VIEWS) tcu_part.$corner.insertion]
        set stream [open $file]
        set inside [string trim [read $stream]]
        close $stream
        set top [expr {[mean_clock_arrival clk $corner] + [dict get $::top_mean_later $corner]}]
        set worst 0.0
        foreach pin $pins {
            set offset [expr {[pin_latency $pin $corner] + $inside - $top}]
            if {abs($offset) > abs($worst)} {
                set worst $offset
            }
        }
        lappend offsets $worst
    }
    return $offsets
}

set partition_clocks [dict create]
set partition_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "tcu_part"} continue
    set iterm [$inst findITerm clk]
    dict lappend partition_clocks [[$iterm getNet] getName] "[$inst getName]/clk"
    lappend partition_pins "[$inst getName]/clk"
}
proc add_partition_stage {cell clocks} {
    dict for {net pins} $clocks {
        insert_buffer -buffer_cell $cell -load_pins [get_pins $pins] \
            -buffer_name partition_clock -net_name partition_clock
    }
    estimate_parasitics -placement
}

proc remove_partition_stage {} {
    set block [ord::get_db_block]
    foreach stage [$block getInsts] {
        if {![string match partition_clock* [$stage getName]]} continue
        set input  [[$stage findITerm A] getNet]
        set output [[$stage getFirstOutput] getNet]
        foreach iterm [$output getITerms] {
            if {[$iterm getInst] eq $stage} continue
            $iterm disconnect
            $iterm connect $input
        }
        odb::dbInst_destroy $stage
        odb::dbNet_destroy $output
    }
    estimate_parasitics -placement
}

# A stage is kept only if it brings the partitions closer at both corners:
# one that trades SS for FF moved the partitions 14 ps behind the top at FF,
# and the top's hold repair then put 2,615 buffers on their inputs.
if {$views_ready} {
    set best_cell ""
    set best_slow ""
    set best_fast ""
    foreach cell [concat {""} $partition_stage_cells] {
        if {$cell ne ""} {
            add_partition_stage $cell $partition_clocks
        }
        lassign [partition_offsets $partition_pins] slow fast
        puts [format "clock: partitions against the top's mean with %s, %+.1f ps SS, %+.1f ps FF" \
            [expr {$cell eq "" ? "no stage" : $cell}] $slow $fast]
        if {$best_slow eq "" || (abs($slow) < abs($best_slow) && abs($fast) < abs($best_fast))} {
            set best_slow $slow
            set best_fast $fast
            set best_cell $cell
        }
        if {$cell ne ""} {
            remove_partition_stage
        }
    }
    if {$best_cell ne ""} {
        add_partition_stage $best_cell $partition_clocks
    }
    puts "clock: partition stage [expr {$best_cell eq "" ? "none" : $best_cell}] kept"
    detailed_placement
} else {
    puts "clock: no partition views with their insertion, so the partitions stay as balanced"
}

# ============================================================================
# Constraints on the built tree
# ============================================================================
# Port delays now count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)

# Shift paths are timed beside the mission paths, so that the chains get
# their hold repair. The enable itself is constant in every mode of the
# sign-off, so its own paths are left untimed here.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]

# ============================================================================
# Repair
# ============================================================================
# Margins: placement parasitics read setup 3.1 ps long of the sign-off's at
# 99% of the ends, and hold 0.0 ps long on the mean (runs/stage_margins.rst).
estimate_parasitics -placement
repair_timing -setup -setup_margin 4

# The source inputs are kept as placed, but may take hold buffers between
# their port buffer and the partition pin. Their hold is repaired inside the
# partition, so none is expected here.
set links {}
foreach bterm [[ord::get_db_block] getBTerms] {
    if {![string match src_* [$bterm getName]] || [$bterm getIoType] ne "INPUT"} continue
    foreach iterm [[$bterm getNet] getITerms] {
        set net [[[$iterm getInst] getFirstOutput] getNet]
        if {[$net isDoNotTouch]} {
            $net setDoNotTouch 0
            lappend links $net
        }
    }
}
repair_timing -hold -hold_margin 0
set link_cells 0
foreach net $links {
    $net setDoNotTouch 1
    foreach iterm [$net getITerms] {
        incr link_cells [string match HB* [[[$iterm getInst] getMaster] getName]]
    }
}
puts "repair: $link_cells hold cells on source links"
detailed_placement
check_placement -verbose

# ============================================================================
# Reports
# ============================================================================
set out $::env(TOP_OUT)
estimate_parasitics -placement
set report $out/cts.timing.rpt
tee -file $report {report_worst_slack -max -digits 1}
tee -append -file $report {report_tns -max -digits 1}
tee -append -file $report {report_worst_slack -min -digits 1}
tee -append -file $report {report_tns -min -digits 1}
foreach corner {SS FF} {
    tee -append -file $report [list report_clock_skew -corner $corner -digits 1]
}
tee -append -file $report {report_checks -path_delay max -group_path_count 5 -digits 1}
tee -append -file $report {report_checks -path_delay min -group_path_count 5 -digits 1}

# ============================================================================
# Checkpoint
# ============================================================================
write_db  $out/cts.odb
write_def $out/cts.def
