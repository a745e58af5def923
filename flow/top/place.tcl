# ============================================================================
# place.tcl : placement and scan chains of the top's own cells
# ============================================================================

read_db $::env(TOP_IN)/power_grid.odb
source [file dirname [info script]]/libraries.tcl

# Settings that only the installed layout tool takes come from the tool layer.
if {[info exists ::env(TOP_HOOKS)]} {
    source $::env(TOP_HOOKS)
}
read_sdc $::env(TOP_SDC)
source $platform/setRC.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}
set_routing_layers -signal M2-M7 -clock M4-M7

# ============================================================================
# First placement
# ============================================================================
global_placement -timing_driven -density 0.60 -pad_left 1 -pad_right 1

# ============================================================================
# Scan chains
# ============================================================================
# Chains 16 and 17 take the flops on clk, chain 18 those on exp_clk. Each
# domain's flops are taken in a serpentine over columns, from the west edge
# east, up one column and down the next, which keeps the chains inside the
# channels and the east column. SDFH has only QN, so every stage inverts.
set column_width [expr {round(10.8 * $dbu)}]

# Clock port behind a clock net, through clock gates and buffers
proc clock_port {net} {
    foreach bterm [$net getBTerms] {
        return [$bterm getName]
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        foreach pin {CLK A} {
            set input [$driver findITerm $pin]
            if {$input ne "NULL" && [$input getNet] ne "NULL"} {
                return [clock_port [$input getNet]]
            }
        }
    }
    return ""
}

set domain [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    dict set domain $inst [clock_port [[$inst findITerm CLK] getNet]]
}

# A synchronizer's first stage takes a port or another domain's flop on D,
# through inverters and buffers at most. Its output must reach only the
# second stage in mission mode, so it never ends a chain, where it would
# drive scan_out.
proc first_stage {inst} {
    global domain
    set net [[$inst findITerm D] getNet]
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return 1
        }
        if {![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} break
        set net [[$driver findITerm A] getNet]
    }
    expr {[dict exists $domain $driver] && [dict get $domain $driver] ne [dict get $domain $inst]}
}

proc serpentine {flops} {
    global column_width
    set placed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        set column [expr {$x / $column_width}]
        lappend placed [list $column [expr {$column % 2 ? -$y : $y}] $inst]
    }
    lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $placed]] {
        lindex $entry 2
    }
}

set trace  [serpentine [dict keys [dict filter $domain value clk]]]
set export [serpentine [dict keys [dict filter $domain value exp_clk]]]
if {[llength $trace] + [llength $export] != [dict size $domain]} {
    error "scan: flops on a clock other than clk and exp_clk"
}
set half   [expr {[llength $trace] / 2}]
set chains [dict create \
    16 [lrange $trace 0 [expr {$half - 1}]] \
    17 [lrange $trace $half end] \
    18 $export]

set tie_nets {}
dict for {chain flops} $chains {
    set last [lindex $flops end]
    if {[first_stage $last]} {
        set index [llength $flops]
        while {[first_stage [lindex $flops [incr index -1]]]} {}
        set flops [concat [lreplace $flops $index $index] [list [lindex $flops $index]]]
    }

    set input [$block findBTerm "scan_in\[$chain\]"]
    set net [$input getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in_$chain"]
        $input connect $net
    }
    foreach flop $flops {
        [$flop findITerm SI] connect $net
        set output [$flop findITerm QN]
        set net [$output getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$flop getName]_scan"]
            $output connect $net
        }
    }

    # The RTL ties the top's scan outputs low until they are stitched.
    set output [$block findBTerm "scan_out\[$chain\]"]
    set old [$output getNet]
    if {$old ne "NULL"} {
        $output disconnect
        lappend tie_nets $old
    }
    $output connect $net
    puts "scan: chain $chain has [llength $flops] flops, last [[lindex $flops end] getName]"
}

# A tie cell that then drives nothing goes.
foreach net [lsort -unique $tie_nets] {
    set terms [$net getITerms]
    if {[llength [$net getBTerms]] || [llength $terms] != 1} continue
    set inst [[lindex $terms 0] getInst]
    if {[string match TIE* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
    }
}

# ============================================================================
# Port buffers
# ============================================================================
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L

# ============================================================================
# Source link buffers
# ============================================================================
# A source link that buffer_ports left without a buffer gets one here, in the
# strip outward of the partition pin. The strips lie between the core's edges
# and the partitions.
set core       [$block getCoreArea]
set west_edge  [$core xMax]
set east_edge  [$core xMin]
set south_edge [$core yMax]
set north_edge [$core yMin]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "tcu_part"} continue
    set box        [$inst getBBox]
    set west_edge  [expr {min($west_edge, [$box xMin])}]
    set east_edge  [expr {max($east_edge, [$box xMax])}]
    set south_edge [expr {min($south_edge, [$box yMin])}]
    set north_edge [expr {max($north_edge, [$box yMax])}]
}

foreach bterm [$block getBTerms] {
    if {![string match src_* [$bterm getName]]} continue
    set net [$bterm getNet]
    set buffered 0
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getType] eq "CORE"} {
            set buffered 1
        }
    }
    if {$buffered} continue
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    if {[$box yMin] > $north_edge} {
        set y [expr {($north_edge + [$core yMax]) / 2.0 / $dbu}]
    } else {
        set y [expr {([$core yMin] + $south_edge) / 2.0 / $dbu}]
    }
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [$net getName] -location [list $x $y] \
        -buffer_name port_buffer -net_name port_net
}

# The source links' buffers stay in the strips along the north and south
# edges, each between its port and the partition pin that it drives.
set strips [odb::dbRegion_create $block strips]
$strips setRegionType INCLUSIVE
odb::dbBox_create $strips $west_edge [$core yMin] $east_edge $south_edge
odb::dbBox_create $strips $west_edge $north_edge $east_edge [$core yMax]
set group [odb::dbGroup_create $strips strips]

# The source links need nothing but their buffer and a few microns of wire.
# Kept as they are, the repairs can't lead them along detours of the first
# routes, as they did over a partition to the channel and back. Every link
# takes the same regular-threshold buffer, whose delay counts toward the
# 45 ps between the top's port budget and the partition's. Hold on these
# paths is repaired inside the partition.
set port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set buffers 0
foreach bterm [$block getBTerms] {
    if {![string match src_* [$bterm getName]]} continue
    foreach iterm [[$bterm getNet] getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getType] ne "CORE"} continue
        $group addInst $inst
        $inst swapMaster $port_buffer
        $inst setDoNotTouch 1
        foreach pin [$inst getITerms] {
            if {[$pin getNet] ne "NULL" && [[$pin getNet] getSigType] eq "SIGNAL"} {
                [$pin getNet] setDoNotTouch 1
            }
        }
        incr buffers
    }
}
puts "strips: $buffers port buffers"

# ============================================================================
# Final placement
# ============================================================================
global_placement -timing_driven -incremental -density 0.60 -pad_left 1 -pad_right 1

estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

# ============================================================================
# Checkpoint
# ============================================================================
set out $::env(TOP_OUT)
file mkdir $out
write_db  $out/place.odb
write_def $out/place.def
