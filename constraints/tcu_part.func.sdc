# ============================================================================
# tcu_part.func.sdc : partition constraints, mission mode
# ============================================================================
# Times in ps, capacitance in fF.

# ----------------------------------------------------------------------------
# Trace clock
# ----------------------------------------------------------------------------
create_clock -name clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# Scan shift off
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The register files have a typical view only, so they carry twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_*]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ----------------------------------------------------------------------------
# Interfaces
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Source links
# The links' hold is repaired here, none at the top. Their minimum delay is
# counted from 15 ps before the partition's mean, since the top's tree can
# reach the partition's clock pin that much after the top's mean at FF,
# where the source's data is launched.
set src_inputs  [get_ports {src_valid src_data}]
set src_outputs [get_ports src_credit]
set_input_delay  {*}$outside -max 525 $src_inputs
set_input_delay  {*}$outside -min -15 $src_inputs
set_output_delay {*}$outside -max 525 $src_outputs
set_output_delay {*}$outside -min 0   $src_outputs

# Merged stream and status to the top
set mrg_outputs [get_ports {mrg_valid mrg_event mrg_key_valid mrg_key mrg_held mrg_idle}]
set sts_outputs [get_ports {sts_ready sts_late sts_discard}]
set_output_delay {*}$outside -max 450 $mrg_outputs
set_output_delay {*}$outside -min 0   $mrg_outputs
set_output_delay {*}$outside -max 450 $sts_outputs
set_output_delay {*}$outside -min 0   $sts_outputs

# Credit, count, controls and reset from the top
set top_inputs [get_ports {mrg_credit cnt_count ctl_enable ctl_enable_prev ctl_change_count ctl_change_open rst_n}]
set_input_delay  {*}$outside -max 350 $top_inputs
set_input_delay  {*}$outside -min 0   $top_inputs

# Scan
# Idle in this mode, but timed as the top's scan ports, whose wires to the
# partition's inner corner take up to 100 ps beyond their budget.
set scan_inputs  [get_ports {scan_en scan_in}]
set scan_outputs [get_ports scan_out]
set_input_delay  {*}$outside -max 550 $scan_inputs
set_input_delay  {*}$outside -min 0   $scan_inputs
set_output_delay {*}$outside -max 550 $scan_outputs
set_output_delay {*}$outside -min 0   $scan_outputs
