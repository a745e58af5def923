# ============================================================================
# picture.tcl : layout picture of a placed partition
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $build_dir/place.def

# Macros, cells and the M5 and M6 straps
save_image -width 1200 \
    -display_option {Layers/* false} \
    -display_option {Layers/M5 true} \
    -display_option {Layers/M6 true} \
    -display_option {Nets/Signal false} \
    $build_dir/tcu_part_place.png
