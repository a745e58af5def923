# ============================================================================
# cts.tcl : clock tree, scan enable tree and timing repair
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
open_stage place {SS FF}

set block [ord::get_db_block]
set_dont_use $dont_use_cells

# ----------------------------------------------------------------------------
# Dead placeholders
# ----------------------------------------------------------------------------
# Synthesis drove the scan outputs from a tie cell through buffers, which the
# chains left driving nothing. Cells whose outputs reach no load go, until
# none is left.
set removed 0
while 1 {
    set dead {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isSequential] || [$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} continue
        set outputs 0
        set loads 0
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            incr outputs
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
            }
        }
        if {$outputs && !$loads} {
            lappend dead $inst
        }
    }
    if {![llength $dead]} break
    foreach inst $dead {
        odb::dbInst_destroy $inst
    }
    incr removed [llength $dead]
}
foreach net [$block getNets] {
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]] && [$net getSigType] eq "SIGNAL"} {
        odb::dbNet_destroy $net
    }
}
puts "cts: $removed cells without loads removed"

# ----------------------------------------------------------------------------
# Register file clocks
# ----------------------------------------------------------------------------
# Each register file clock pin is driven by a clock gate of its own. The
# gates' clock pins are taken off the net for the tree build and hung on a
# branch of their own afterwards, so that the macros can be clocked ahead of
# the flops rather than where the builder would balance them.
set macro_gates {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin {wclk rclk} {
        set macro_pin [$inst findITerm $pin]
        set driver    [[$macro_pin getNet] getFirstOutput]
        if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
            error "cts: [$inst getName]/$pin is not driven by a clock gate"
        }
        set gate  [$driver getInst]
        set iterm [$gate findITerm CLK]
        lappend macro_gates $macro_pin $gate [$iterm getNet]
        $iterm disconnect
    }
}
set gated_net [lindex $macro_gates 2]

# The wrapper's gate is the library's smallest. As the partition's root gate
# it drives the whole gated tree, so it takes a stronger cell.
set root_gate [[$gated_net getFirstOutput] getInst]
$root_gate swapMaster [[ord::get_db] findMaster $root_clock_gate]

# Bank clock gates
# Each drives its bank's flops as a leaf of the tree. The wrapper's cell is
# too weak for a bank of 67, and the builder then hung a buffer tree below
# each gate, so the gates take a cell of the same clock pin and five times
# the drive.
set banks 0
foreach inst [$block getInsts] {
    if {$inst eq $root_gate || ![string match ICG* [[$inst getMaster] getName]]} continue
    if {[[[$inst findITerm GCLK] getNet] getFirstOutput] eq "NULL"} continue
    set macro_gate 0
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        incr macro_gate [[[$iterm getInst] getMaster] isBlock]
    }
    if {$macro_gate} continue
    $inst swapMaster [[ord::get_db] findMaster $bank_clock_gate]
    incr banks
}
puts "cts: $banks bank clock gates take $bank_clock_gate"

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# One tree from clk through the root clock gate. The gate's enable flops and
# the ingress flops that face the source links stay on the ungated branch,
# which the builder balances against the gated one.
set_max_transition -clock_path $clock_max_slew [all_clocks]

# Source-link capture registers
# Their data comes from the ports through one gate and would need a delay
# cell a bit at FF, so the tree clocks them ahead of the rest
# (capture_clock_offset). The tree builds the latency asked for on their
# clock pins as skew.
set capture {}
foreach path [find_timing_paths -from [get_ports {src_valid src_data}] -path_delay min \
                  -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    lappend capture [get_pins -of_objects [[get_property $path endpoint] instance] -filter "name == CLK"]
}
if {$capture_clock_offset != 0} {
    set_clock_latency $capture_clock_offset $capture
}
puts "cts: [llength $capture] capture registers asked $capture_clock_offset ps ahead"
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer {*}$tree_options

# Register file clock chains
# The capture registers launch the macros' write data through one gate, and
# the macro needs 50 ps of hold, so the write gates must be clocked ahead of
# the capture registers. A buffer below the tree is a stage too late, and the
# far columns lie over 100 um from the root gate. Each column of register
# file gates therefore gets a chain of inverters of its own from the root
# gate, up the root gate's column and along the row's pin edge, evenly
# spaced. Its last stage is split, a strong inverter for the write gates and
# a small one for the read gates, which only lose setup when late.
set dbu         [$block getDefUnits]
set gate_master [[ord::get_db] findMaster $macro_clock_gate]
set step        [expr {round(($macro_halo + 0.5) * $dbu)}]
set row         [expr {round($row_height * $dbu)}]

# A net never takes its driver's name, which the extraction's name map would
# then give to both.
proc clock_stage {name master x y input} {
    set block [ord::get_db_block]
    set inst  [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $net
    return $net
}

# Gates beside their pins, one row apart
set placed    {}
set clock_pin {}
set edge      0
foreach {pin gate old_net} $macro_gates {
    if {$old_net ne $gated_net} {
        error "cts: [$gate getName] is clocked apart from the other register file gates"
    }
    $gate swapMaster $gate_master
    lassign [$pin getAvgXY] found x y
    set box [[$pin getInst] getBBox]
    if {$x - [$box xMin] > [$box xMax] - $x} {
        set x [expr {[$box xMax] + $step}]
    } else {
        set x [expr {[$box xMin] - $step - [$gate_master getWidth]}]
    }
    if {[[$pin getMTerm] getName] eq "wclk"} {
        set y [expr {$y - $row}]
    }
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    lappend placed $x $gate
    dict set clock_pin $gate [[$pin getMTerm] getName]
    set edge  [expr {max($edge, [$box yMax])}]
    set width [$box dx]
}

# Columns: gates closer than a register file's width face the same one
set columns {}
set last    ""
foreach {x gate} [lsort -integer -index 0 -stride 2 $placed] {
    if {$last eq "" || $x - $last > $width} {
        lappend columns {}
    }
    lset columns end [concat [lindex $columns end] $gate]
    set last $x
}

# Chains from the root gate, the path running one row above the halo
lassign [$root_gate getLocation] root_x root_y
set top    [expr {$edge + round($macro_halo * $dbu) + $row}]
set stages [expr {[llength $macro_clock_chain] + 1}]
set index  0
foreach column $columns {
    set x 0
    set y 0
    foreach gate $column {
        lassign [$gate getLocation] gate_x gate_y
        incr x $gate_x
        incr y $gate_y
    }
    set x [expr {$x / [llength $column]}]
    set y [expr {$y / [llength $column] - 2 * $row}]
    set rise   [expr {$top - $root_y}]
    set across [expr {abs($x - $root_x)}]
    set length [expr {$rise + $across + $top - $y}]

    set net $gated_net
    for {set stage 0} {$stage < $stages} {incr stage} {
        set distance [expr {$length * $stage / ($stages - 1.0)}]
        if {$distance <= $rise} {
            set stage_x $root_x
            set stage_y [expr {$root_y + $distance}]
        } elseif {$distance <= $rise + $across} {
            set stage_x [expr {$root_x + ($x > $root_x ? 1 : -1) * ($distance - $rise)}]
            set stage_y $top
        } else {
            set stage_x $x
            set stage_y [expr {$top - ($distance - $rise - $across)}]
        }
        set name macro_clock_${index}_$stage
        if {$stage < $stages - 1} {
            set net [clock_stage $name [lindex $macro_clock_chain $stage] $stage_x $stage_y $net]
            continue
        }
        set write [clock_stage ${name}_write $macro_write_driver $stage_x $stage_y $net]
        set read  [clock_stage ${name}_read $macro_read_driver $stage_x [expr {$stage_y - $row}] $net]
        foreach gate $column {
            if {[dict get $clock_pin $gate] eq "wclk"} {
                [$gate findITerm CLK] connect $write
            } else {
                [$gate findITerm CLK] connect $read
            }
        }
    }
    incr index
}
detailed_placement

# ----------------------------------------------------------------------------
# Constraints after the tree
# ----------------------------------------------------------------------------
# Port budgets count from the mean clock arrival, which exists only now.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_figures cts_built

# ----------------------------------------------------------------------------
# Scan enable tree and repair
# ----------------------------------------------------------------------------
# The case analysis on scan_en is lifted for repair, so that its net gets a
# buffer tree and the shift paths into SI get hold repair like the rest. The
# enable itself is constant in both modes of the sign-off, so its own paths
# are left untimed: timed at the trace clock they took a thousand buffers.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
repair_design
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells

# Source data delay cells
# A source data bit reaches its ingress register through one gate, short of
# hold at FF by about 40 ps. Repair alone put that delay at the registers' D
# pins, where the data meets the valid and enable logic, so the valid path
# carried up to four delay cells. Each data pin that has setup to spare gets
# a delay cell of its own beside the pin instead, sized by that slack.
set delayed 0
foreach port [get_ports src_data*] {
    set hold  [get_property [find_timing_paths -from $port -path_delay min] slack]
    set setup [get_property [find_timing_paths -from $port -path_delay max] slack]
    if {$hold >= $hold_margin} continue
    set cell ""
    foreach {cell_name least_setup} $source_delay_cells {
        if {$setup > $least_setup} {
            set cell $cell_name
            break
        }
    }
    if {$cell eq ""} continue
    insert_buffer -buffer_cell $cell -net [get_nets -of_objects $port] \
        -buffer_name source_delay -net_name source_delay
    incr delayed
}
puts "cts: $delayed source data pins take a delay cell"
estimate_parasitics -placement

repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
read_constraints
estimate_parasitics -placement
global_connect
check_supplies
check_macros
check_constraints

report_figures cts
save_stage cts
