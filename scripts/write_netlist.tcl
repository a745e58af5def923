# ============================================================================
# write_netlist.tcl : Verilog netlist of a placed or routed DEF
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef [concat $platform/lef/fakeregfile_64x64.lef $platform/lef/fakeregfile_128x64.lef \
                    $::env(NETLIST_LEFS)] {
    read_lef $lef
}
read_def $::env(NETLIST_DEF)

file mkdir [file dirname $::env(NETLIST_OUT)]
write_verilog $::env(NETLIST_OUT)
