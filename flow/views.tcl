# ============================================================================
# views.tcl : timing view and parasitics of one corner
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
set corner    $::env(CORNER)
set final_dir $build_dir/final

# ----------------------------------------------------------------------------
# Constraints without drivers
# ----------------------------------------------------------------------------
# The model would count the input driver into every arc, the clock's too, so
# the view is written from a copy of the SDC without set_driving_cell.
set source [open $sdc_file]
set text   [read $source]
close $source
regsub -all -line {^\s*set_driving_cell\M.*$} $text {} text
set sdc_file $final_dir/$design.$corner.views.sdc
set copy [open $sdc_file w]
puts $copy $text
close $copy

# One corner a session: with several loaded, every view would take the slow
# corner's clock-to-output.
set clock_tree_built 1
open_stage eco $corner

# Timer settings that make the view read as the sign-off times the layout
if {[info exists ::env(VIEW_HOOKS)]} {
    source $::env(VIEW_HOOKS)
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
extract_parasitics -ext_model_file $rc_rules
write_spef $final_dir/$design.$corner.spef
read_spef  $final_dir/$design.$corner.spef
read_constraints

# ----------------------------------------------------------------------------
# Timing view
# ----------------------------------------------------------------------------
# Scan enable is left free, so that the view holds the shift arcs as well and
# the top's own case analysis picks the mode.
unset_case_analysis [get_ports scan_en]
write_timing_model -library_name ${design}_$corner $final_dir/$design.$corner.lib

read_constraints
report_figures views_$corner

# Mean clock arrival at the flops, which the top's tree balances against its own
set file [open $final_dir/$design.$corner.insertion w]
puts $file [format %.2f [mean_clock_arrival clk $corner]]
close $file
report_check_types -max_slew -max_count 5 > $build_dir/views_$corner.slew.rpt
