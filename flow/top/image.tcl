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

# Supply nets hidden, since the grid covers the cells
save_image -width 1200 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(TOP_IMAGE)
