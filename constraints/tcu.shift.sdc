# ============================================================================
# tcu.shift.sdc : top-level constraints, scan shift
# ============================================================================
# Times in ps, capacitance in fF.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
# Trace clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# Export link clock
create_clock -name exp_clk -period 10000 [get_ports exp_clk]
set_clock_uncertainty -setup 38 [get_clocks exp_clk]
set_clock_uncertainty -hold  38 [get_clocks exp_clk]

# Scan shift on
set_case_analysis 1 [get_ports scan_en]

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
# Trace clock interfaces
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set trace [at_mean_arrival clk]

# Source links, sync count, register port, scan chains 0 to 17
set trace_inputs  [get_ports {src_valid src_data sync_count cfg_req cfg_write cfg_addr cfg_wdata
                              scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]
                              scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]
                              scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]
                              scan_in[16] scan_in[17]}]
set trace_outputs [get_ports {src_credit cfg_ack cfg_rdata
                              scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]
                              scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]
                              scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]
                              scan_out[15] scan_out[16] scan_out[17]}]
set_input_delay  {*}$trace -max 2500 $trace_inputs
set_input_delay  {*}$trace -min 0    $trace_inputs
set_output_delay {*}$trace -max 2500 $trace_outputs
set_output_delay {*}$trace -min 0    $trace_outputs

# ----------------------------------------------------------------------------
# Export clock interfaces
# ----------------------------------------------------------------------------
set export [at_mean_arrival exp_clk]

# Export link, scan chain 18
set export_inputs  [get_ports {exp_ready scan_in[18]}]
set export_outputs [get_ports {exp_valid exp_data scan_out[18]}]
set_input_delay  {*}$export -max 2500 $export_inputs
set_input_delay  {*}$export -min 0    $export_inputs
set_output_delay {*}$export -max 2500 $export_outputs
set_output_delay {*}$export -min 0    $export_outputs

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------
# Each reset port enters a two-stage synchronizer in its own domain, so only
# a bound to the first stage is timed. The delay is taken from the clock's
# ideal edge and the hold check is dropped, since the release may come at
# any time.
set_input_delay -clock clk     0 [get_ports rst_n]
set_input_delay -clock exp_clk 0 [get_ports exp_rst_n]
set_max_delay 500 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 500 -ignore_clock_latency -from [get_ports exp_rst_n]
set_false_path -hold -from [get_ports exp_rst_n]

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------
# The export buffer's Gray pointers and the crossed resets pass between the
# clocks through synchronizers. Each crossing keeps the mission-mode bound,
# so that shift timing never asks less of them, and has no hold check
# because the clocks are asynchronous.
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks exp_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks exp_clk]
set_max_delay 909 -ignore_clock_latency -from [get_clocks exp_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks exp_clk] -to [get_clocks clk]
