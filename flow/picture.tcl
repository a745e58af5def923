# ============================================================================
# picture.tcl : layout picture of the final partition
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $build_dir/final/tcu_part.def

set picture       $build_dir/tcu_part_final.png
set picture_width 1000
set legend_width  120              ;# pixels right of the die for the density scale
set border        3.0

# Die with the pin markers around it and the scale on the right
set die    [[ord::get_db_block] getDieArea]
set left   [expr {[ord::dbu_to_microns [$die xMin]] - $border}]
set bottom [expr {[ord::dbu_to_microns [$die yMin]] - $border}]
set top    [expr {[ord::dbu_to_microns [$die yMax]] + $border}]
set right  [expr {[ord::dbu_to_microns [$die xMax]] + $border}]
set right  [expr {$right + $legend_width * ($right - $left) / ($picture_width - $legend_width)}]
set area   [list $left $bottom $right $top]

# Macros, filled in grey over the map
set blocks {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        foreach corner [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
            lappend blocks [ord::dbu_to_microns $corner]
        }
    }
}

# Display options stay set from one picture to the next, so each picture
# starts with every group hidden. Pin names stay on, since hiding them also
# hides the pin markers.
set hidden {}
foreach group {Layers/* Nets/* Instances/* {Shape Types/*} Misc/* {Heat Maps/*} Rows/* Tracks/* Blockages/*} {
    lappend hidden -display_option [list $group false]
}

# Cell and macro area over 4 um bins, fillers and taps left out
gui::set_heatmap Placement GridX 4.0
gui::set_heatmap Placement GridY 4.0
gui::set_heatmap Placement Filler 0
gui::set_heatmap Placement Taps 0
gui::set_heatmap Placement Alpha 255
gui::set_heatmap Placement ShowLegend 1
save_image -width $picture_width -area $area {*}$hidden \
    -display_option {{Heat Maps/Placement Density} true} \
    $build_dir/tcu_part_final.density.png

# Pins, macros and the M5 and M6 straps
save_image -width $picture_width -area $area {*}$hidden \
    -display_option {Layers/M5 true} \
    -display_option {Layers/M6 true} \
    -display_option {Nets/* true} \
    -display_option {{Shape Types/*} true} \
    -display_option {{Shape Types/Routing/*} false} \
    -display_option {Instances/Macro true} \
    $build_dir/tcu_part_final.layout.png

exec -ignorestderr klayout -zz -r [file join [file dirname [info script]] overlay.py] \
    -rd density=$build_dir/tcu_part_final.density.png -rd layout=$build_dir/tcu_part_final.layout.png \
    -rd area=$area -rd blocks=$blocks -rd out=$picture
puts "picture: $picture"
