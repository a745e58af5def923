# ============================================================================
# part_view.tcl : partition abstract from its own layout
# ============================================================================
# The top is floorplanned against the partition's real size, pins and supply
# straps from the stage that fixed them, until the partition hands over its
# final abstract.

set platform $::env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_64x64.lef
read_def $::env(TOP_PART_DEF)

write_abstract_lef -bloat_occupied_layers $::env(TOP_PART_LEF)
