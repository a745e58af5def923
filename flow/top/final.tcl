# ============================================================================
# final.tcl : final DEF, netlist, parasitics and timing of the top
# ============================================================================

read_db $::env(TOP_IN)/eco.odb
source [file dirname [info script]]/libraries.tcl

# Settings that only the installed layout tool takes come from the tool layer.
if {[info exists ::env(TOP_HOOKS)]} {
    source $::env(TOP_HOOKS)
}
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)

set final $::env(TOP_OUT)/final
file mkdir $final

# ============================================================================
# Layout and netlist
# ============================================================================
# Written ahead of extraction, which drops the router's patches.
write_db      $final/tcu.odb
write_def     $final/tcu.def
write_verilog -remove_cells [get_lib_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}] $final/tcu.v

# ============================================================================
# Parasitics
# ============================================================================
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $final/tcu.spef
read_spef  $final/tcu.spef

# ============================================================================
# Timing, mission mode
# ============================================================================
set report $final/tcu.timing.rpt
tee -file $report {report_worst_slack -max -digits 1}
tee -append -file $report {report_tns -max -digits 1}
tee -append -file $report {report_worst_slack -min -digits 1}
tee -append -file $report {report_tns -min -digits 1}
# Skew through the hierarchy: the partitions' own insertion delay, from
# their timing views, counts at their clock pins.
foreach corner {SS FF} {
    tee -append -file $report [list report_clock_skew -corner $corner -digits 1]
    tee -append -file $report [list report_clock_skew -corner $corner -digits 1 -include_internal_latency]
}
tee -append -file $report {report_check_types -max_slew -max_capacitance -max_fanout -violators}
tee -append -file $report {report_checks -path_delay max -group_path_count 5 -digits 1}
tee -append -file $report {report_checks -path_delay min -group_path_count 5 -digits 1}
