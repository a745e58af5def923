# ============================================================================
# floorplan.tcl : partition die, macro row, pins and taps
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

# ----------------------------------------------------------------------------
# Netlist and constraints
# ----------------------------------------------------------------------------
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach lib $slow_libs {
    read_liberty $lib
}
read_verilog $build_dir/synth.v
link_design $design
read_constraints
check_constraints

# ----------------------------------------------------------------------------
# Expected utilization
# ----------------------------------------------------------------------------
# The scan flops replace the plain ones, and tree, repair and hold buffers
# add a share on top.
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set cell_area   0.0
set macro_area  0.0
set scan_growth 0.0
set macros      {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> size vt]} {
        set twin [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_$vt]
        set twin_area [expr {[$twin getWidth] * [$twin getHeight] / double($dbu * $dbu)}]
        set scan_growth [expr {$scan_growth + $twin_area - $area}]
    }
}

set final_area [expr {($cell_area + $scan_growth) * (1 + $layout_growth) + $macro_area}]

# Source buffers in source order, found by the index in their names
if {[llength $macros] != 8} {
    error "floorplan: [llength $macros] macros, 8 expected"
}
proc source_index {inst} {
    if {![regexp {\[(\d+)\\?\]} [$inst getName] -> index]} {
        error "floorplan: no source index in [$inst getName]"
    }
    return $index
}
set macros [lsort -command {apply {{a b} {expr {[source_index $a] - [source_index $b]}}}} $macros]
set macro_master [[lindex $macros 0] getMaster]
set macro_width  [expr {[$macro_master getWidth] / double($dbu)}]
set macro_height [expr {[$macro_master getHeight] / double($dbu)}]

# The outline was fixed at RTL freeze. The macro row must fit in it.
set row_width [expr {8 * $macro_width + 4 * ($min_column_width + $macro_back_gap)}]
set core_width  [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]
if {$core_width < $row_width} {
    error "floorplan: core of [format %.2f $core_width] um is narrower than the macro row"
}
set die_width   [expr {$core_width + 2 * $core_margin}]
set die_height  [expr {$core_height + 2 * $core_margin}]

puts [format "floorplan: cells %.0f um2, scan growth %.0f um2, macros %.0f um2" $cell_area $scan_growth $macro_area]
puts [format "floorplan: core %.2f x %.2f um, final utilization %.1f%%" $core_width $core_height \
    [expr {100 * $final_area / ($core_width * $core_height)}]]

# ----------------------------------------------------------------------------
# Die, rows and tracks
# ----------------------------------------------------------------------------
initialize_floorplan -site asap7sc7p5t \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin \
                     [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# ----------------------------------------------------------------------------
# Macro row
# ----------------------------------------------------------------------------
# Four pairs across the middle. In each pair the left macro is mirrored, so
# both pin edges face the logic column between them, and the pin-free backs
# of neighbouring pairs face each other across a narrow gap.
set slot_width [expr {$core_width / 4}]
set free_height [expr {$core_height - $macro_height}]
set macro_y [expr {$core_margin + (1 - $north_share) * $free_height}]
set macro_y [expr {round($macro_y / $macro_grid) * $macro_grid}]

set macro_x {}
foreach inst $macros {
    set index [source_index $inst]
    set slot_left [expr {$core_margin + ($index / 2) * $slot_width}]
    if {$index % 2 == 0} {
        set x [expr {$slot_left + $macro_back_gap / 2}]
        set orientation MY
    } else {
        set x [expr {$slot_left + $slot_width - $macro_back_gap / 2 - $macro_width}]
        set orientation R0
    }
    set x [expr {round($x / $site_width) * $site_width}]
    dict set macro_x $index $x
    place_macro -macro_name [$inst getName] -location [list $x $macro_y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Each source's 66 pins stand on the north edge over its own macro. The
# rest gather at the east end of the south edge, next to the top's channel.
set source_pins [dict create]
set inner_pins  {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[regexp {^src_(valid|credit)\[(\d+)\]$} $name -> kind index]} {
        dict lappend source_pins $index $name
    } elseif {[regexp {^src_data\[(\d+)\]$} $name -> bit]} {
        dict lappend source_pins [expr {$bit / 64}] $name
    } else {
        lappend inner_pins $name
    }
}

dict for {index names} $source_pins {
    set left [dict get $macro_x $index]
    set_io_pin_constraint -pin_names $names \
        -region top:[format %.3f $left]-[format %.3f [expr {$left + $macro_width}]]
}
set inner_right [expr {$die_width - $corner_keepout}]
set_io_pin_constraint -pin_names $inner_pins \
    -region bottom:[format %.3f [expr {$inner_right - $inner_pin_span}]]-[format %.3f $inner_right]

place_pins -hor_layers M4 -ver_layers $pin_layer \
    -min_distance $pin_spacing_tracks -min_distance_in_tracks \
    -corner_avoidance $corner_keepout

# ----------------------------------------------------------------------------
# Taps and endcaps
# ----------------------------------------------------------------------------
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

check_macros
save_stage floorplan
