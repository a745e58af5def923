# ============================================================================
# synth.tcl : gatesyn synthesis of one level at the slow corner
# ============================================================================
# Words: top NAME out FOLDER sdc FILE threads N macro_libs {FILES} blackboxes {MODULES} rtl {FILES}

set args [dict create threads 8 macro_libs {} blackboxes {}]
foreach {key value} $argv {
    dict set args $key $value
}
set top     [dict get $args top]
set out     [dict get $args out]
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir $out

set_thread_count [dict get $args threads]

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# LVT first: it gives the time unit and the preferred flops. SLVT is there for
# the few paths that need it, and its share is reported below.
set cell_libs {}
foreach vt {LVT RVT SLVT} {
    lappend cell_libs \
        $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib \
        $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
        $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
read_liberty {*}$cell_libs

# Macros last, since the first library sets the units
foreach lib [dict get $args macro_libs] {
    read_liberty $lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# DFFHQx4 has no scan twin, and scan flops come in by swap after the floorplan
set_dont_use {DFFHQx4_ASAP7_75t_* SDF*_ASAP7_75t_*}

# ----------------------------------------------------------------------------
# Design rules
# ----------------------------------------------------------------------------
# Registers keep their names and polarity, so that the sign-off's RTL check
# and the equivalence check can pair them with the source.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# ----------------------------------------------------------------------------
# Read, constrain, build
# ----------------------------------------------------------------------------
# Hardened partitions stay instances, timed later by their own views
foreach module [dict get $args blackboxes] {
    read_rtl -blackbox $module
}
read_rtl -top $top {*}[dict get $args rtl]
link_design
read_sdc -read_dir /opt/signoff [dict get $args sdc]

synthesize -stages $out/stages

# ----------------------------------------------------------------------------
# Reports and netlist
# ----------------------------------------------------------------------------
report_results           > $out/synth.results.rpt
report_cell_usage        > $out/synth.cells.rpt
report_estimate          > $out/synth.estimate.rpt
report_checks -path_count 20 > $out/synth.paths.rpt
write_register_record      $out/synth.registers.txt
write_netlist -noattr      $out/synth.v
