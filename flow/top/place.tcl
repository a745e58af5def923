# ============================================================================
# place.tcl : port buffers and placement of the top's own cells
# ============================================================================

read_db $::env(TOP_IN)/power_grid.odb
source [file dirname [info script]]/libraries.tcl
read_sdc $::env(TOP_SDC)
source $platform/setRC.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}
set_routing_layers -signal M2-M7 -clock M4-M7

# ============================================================================
# Port buffers
# ============================================================================
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L

# Ports that meet only a block pin get no buffer from buffer_ports: the
# source links get theirs here, in the strip outward of the partition pin.
# The strips lie between the core's edges and the partitions.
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

set buffers 0
foreach bterm [$block getBTerms] {
    if {![string match src_* [$bterm getName]]} continue
    foreach iterm [[$bterm getNet] getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getType] eq "CORE"} {
            $group addInst $inst
            incr buffers
        }
    }
}
puts "strips: $buffers port buffers"

# ============================================================================
# Placement
# ============================================================================
global_placement -timing_driven -density 0.60 -pad_left 1 -pad_right 1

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
