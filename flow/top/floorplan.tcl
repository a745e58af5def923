# ============================================================================
# floorplan.tcl : die, partitions, export buffer, pins and taps of the top
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $::env(TOP_PART_LEF)

read_verilog $::env(TOP_NETLIST)
link_design tcu

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc instances_of {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found $inst
        }
    }
    lsort -dictionary -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found
}

proc snap_up {value pitch} {
    expr {ceil($value / $pitch - 1e-6) * $pitch}
}

# ============================================================================
# Sizes
# ============================================================================
set site_width  0.054
set row_height  0.270

set partitions [instances_of tcu_part]
if {[llength $partitions] != 4} {
    error "expected four tcu_part instances, found [llength $partitions]"
}
set part_master [[lindex $partitions 0] getMaster]
set part_width  [snap_up [expr {[$part_master getWidth] / double($dbu)}] $site_width]
set part_height [snap_up [expr {[$part_master getHeight] / double($dbu)}] $row_height]

# Channels are 220 sites and 44 rows, under the 12 um limit. The strips hold
# the port buffers of the source links, and the east column the export buffer,
# formatter, export stage and register block. The margin keeps the rails of
# the outer rows inside the die.
set channel     11.880
set strip        4.320
set east_column 42.120
set margin       0.540

set core_width  [expr {2 * $part_width + $channel + $east_column}]
set core_height [expr {2 * $strip + 2 * $part_height + $channel}]
set die_width   [expr {$core_width + 2 * $margin}]
set die_height  [expr {$core_height + 2 * $margin}]

initialize_floorplan -site asap7sc7p5t \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# Landmarks
set west_x      $margin
set east_x      [expr {$margin + $part_width + $channel}]
set south_y     [expr {$margin + $strip}]
set north_y     [expr {$margin + $strip + $part_height + $channel}]
set column_x    [expr {$margin + 2 * $part_width + $channel}]
set crossing_x  [expr {$margin + $part_width}]
set crossing_y  [expr {$margin + $strip + $part_height}]

# ============================================================================
# Partitions
# ============================================================================
# Mirrored so that every outer edge lies on the die's north or south edge
# and every inner pin corner meets the crossing of the channels.
set quadrants [dict create \
    u_part0 [list $west_x $north_y R0] \
    u_part1 [list $east_x $north_y MY] \
    u_part2 [list $west_x $south_y MX] \
    u_part3 [list $east_x $south_y R180]]

# place_macro moves each a few nanometres where needed, so that the pins of
# the mirrored copies also land on the top's tracks.
foreach inst $partitions {
    lassign [dict get $quadrants [$inst getName]] x y orient
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    $inst setPlacementStatus FIRM
}

# ============================================================================
# Export buffer
# ============================================================================
# Two columns of two register files, the west one mirrored, so that all pins
# face a shared logic gap. A pair (low and high halves of one record) sits
# side by side in one row, and the block is centred on the channel.
set ram_width  8.360
set ram_height 33.600
set ram_gap    10.800
set ram_west   [expr {$column_x + 8.640}]
set ram_east   [snap_up [expr {$ram_west + $ram_width + $ram_gap}] $site_width]
set ram_south  [snap_up [expr {$die_height / 2 - $ram_height}] $row_height]

# The M4 pins sit 24 nm from the files' own M4 supply stripes. Where a pin
# lies under an M5 track, the router drops its via onto the pin and the via's
# M4 end breaks the spacing to the stripe, so each column is moved east until
# its pins lie midway between two M5 tracks.
set m5_pitch  0.048
set m5_offset 0.012
proc between_tracks {x pin_x} {
    global m5_pitch m5_offset
    set centre [expr {$x + $pin_x - $m5_offset - $m5_pitch / 2}]
    set shift  [expr {fmod(fmod(-$centre, $m5_pitch) + $m5_pitch, $m5_pitch)}]
    expr {round(($x + $shift) * 1000) / 1000.0}
}
set ram_west [between_tracks $ram_west [expr {$ram_width - 0.012}]]
set ram_east [between_tracks $ram_east 0.012]

set index 0
foreach inst [instances_of fakeregfile_128x64] {
    set row    [expr {$index / 2}]
    set x      [expr {$index % 2 ? $ram_east : $ram_west}]
    set orient [expr {$index % 2 ? "R0" : "MY"}]
    set y      [expr {$ram_south + $row * $ram_height}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    $inst setPlacementStatus FIRM
    incr index
}

# ============================================================================
# Rows and taps
# ============================================================================
tapcell \
    -distance       25 \
    -tapcell_master TAPCELL_ASAP7_75t_R \
    -endcap_master  TAPCELL_ASAP7_75t_R \
    -halo_width_x   0.540 \
    -halo_width_y   0.540

# Room for the register files' pin access, outside the endcaps beside them
foreach inst [instances_of fakeregfile_128x64] {
    set box [$inst getBBox]
    set x0  [expr {[$box xMin] / double($dbu)}]
    set x1  [expr {[$box xMax] / double($dbu)}]
    set y0  [expr {[$box yMin] / double($dbu)}]
    set y1  [expr {[$box yMax] / double($dbu)}]
    create_blockage -soft -region [list [expr {$x0 - 2.5}] $y0 [expr {$x0 - 1.0}] $y1]
    create_blockage -soft -region [list [expr {$x1 + 1.0}] $y0 [expr {$x1 + 2.5}] $y1]
}

# ============================================================================
# Pins
# ============================================================================
# Source links: each port straight outward of the partition pin that it
# feeds, on the nearer die edge
suppress_message PPL 70
foreach inst $partitions {
    foreach iterm [$inst getITerms] {
        if {![string match src_* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {[$box yMin] > $die_height * $dbu / 2 ? $die_height : 0}]
        foreach bterm [[$iterm getNet] getBTerms] {
            place_pin -pin_name [$bterm getName] -layer M5 -location [list $x $y] -force_to_die_boundary
        }
    }
}

# Sync count, trace clock and reset west, at channel height
set channel_west "left:[expr {$crossing_y + 1}]-[expr {$crossing_y + $channel - 1}]"
set_io_pin_constraint -region $channel_west -pin_names {sync_count* clk rst_n}

# Register port over the export buffer, export link beside it, scan below
set ram_north [expr {$ram_south + 2 * $ram_height}]
set_io_pin_constraint -region "right:[expr {$ram_north + 2}]-[expr {$north_y + $part_height}]" \
    -pin_names {cfg_*}
set_io_pin_constraint -region "right:$ram_south-$ram_north" \
    -pin_names {exp_valid exp_data* exp_ready exp_clk exp_rst_n}
set_io_pin_constraint -region "right:$south_y-[expr {$ram_south - 2}]" \
    -pin_names {scan_*}

place_pins -hor_layers M4 -ver_layers M5

# ============================================================================
# Placement regions
# ============================================================================
# The head buffers and the four-way pick fill the vertical channel, where each
# partition's head buffer is drawn to the arm beside its pin corner. The
# placer keeps all other cells out of a region, so the east column has none:
# its ports and register files draw the formatter, export side and registers.
set pick [odb::dbRegion_create $block pick]
$pick setRegionType INCLUSIVE
odb::dbBox_create $pick \
    [expr {round($crossing_x * $dbu)}]              [expr {round($south_y * $dbu)}] \
    [expr {round(($crossing_x + $channel) * $dbu)}] [expr {round(($north_y + $part_height) * $dbu)}]

set group   [odb::dbGroup_create $pick pick]
set members 0
foreach inst [$block getInsts] {
    if {[string match u_pick/* [$inst getName]]} {
        $group addInst $inst
        incr members
    }
}
puts "region pick: $members instances"

# ============================================================================
# Checkpoint
# ============================================================================
set out $::env(TOP_OUT)
file mkdir $out
write_db  $out/floorplan.odb
write_def $out/floorplan.def
