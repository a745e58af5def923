# ============================================================================
# image.tcl : picture of a saved stage of the top
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $::env(TOP_PART_LEF)
read_def $::env(TOP_DEF)

set picture       $::env(TOP_IMAGE)
set stem          [file rootname $picture]
set picture_width 1000
set legend_width  140              ;# pixels right of the die for the density scale
set border        10.0

# Die with the pin markers around it and the scale on the right
set die    [[ord::get_db_block] getDieArea]
set left   [expr {[ord::dbu_to_microns [$die xMin]] - $border}]
set bottom [expr {[ord::dbu_to_microns [$die yMin]] - $border}]
set top    [expr {[ord::dbu_to_microns [$die yMax]] + $border}]
set right  [expr {[ord::dbu_to_microns [$die xMax]] + $border}]
set right  [expr {$right + $legend_width * ($right - $left) / ($picture_width - $legend_width)}]
set area   [list $left $bottom $right $top]

# Partitions and register files, filled in grey over the map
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

# The top's own cells over 3 um bins, which resolve the 5 um strips
gui::set_heatmap Placement GridX 3.0
gui::set_heatmap Placement GridY 3.0
gui::set_heatmap Placement Filler 0
gui::set_heatmap Placement Taps 0
gui::set_heatmap Placement Alpha 255
gui::set_heatmap Placement ShowLegend 1
save_image -width $picture_width -area $area {*}$hidden \
    -display_option {{Heat Maps/Placement Density} true} \
    $stem.density.png

# Outlines and names of the blocks, and the pins
save_image -width $picture_width -area $area {*}$hidden \
    -display_option {Layers/M4 true} \
    -display_option {Layers/M5 true} \
    -display_option {Nets/* true} \
    -display_option {{Shape Types/*} true} \
    -display_option {{Shape Types/Routing/*} false} \
    -display_option {{Shape Types/Special Routing/*} false} \
    -display_option {Instances/Macro true} \
    -display_option {{Misc/Instances/Names} true} \
    $stem.layout.png

exec -ignorestderr klayout -zz -r [file join [file dirname [info script]] .. overlay.py] \
    -rd density=$stem.density.png -rd layout=$stem.layout.png \
    -rd area=$area -rd blocks=$blocks -rd out=$picture
puts "picture: $picture"
