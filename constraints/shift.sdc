# ============================================================================
# shift.sdc
# Scan shift mode constraints of the acquisition engine
# ============================================================================

# ---------------------------------------------------------------- clocks
# One tester clock drives both clock ports.
set scan_period 40.0

create_clock -name clk_scan -period $scan_period [get_ports {clk_acq clk_smp}]

set_clock_uncertainty -setup 1.2  [get_clocks clk_scan]
set_clock_uncertainty -hold  0.05 [get_clocks clk_scan]

# ---------------------------------------------------------------- derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ---------------------------------------------------------------- test pins
# Every flop shifts from its scan input.
set_case_analysis 1 [get_ports scan_en]
# The tester drives the flop resets directly around the synchronizers.
set_case_analysis 1 [get_ports scan_mode]

# ---------------------------------------------------------------- drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl

# ---------------------------------------------------------------- ports
set tester_in  [get_ports {s_axis_tdata[*] s_axis_tuser s_axis_tvalid seq_cfg_data[*] seq_cfg_valid seq_res_ready scan_en scan_mode scan_in[*]}]
set tester_out [all_outputs]
set tester_max [expr {0.4 * $scan_period}]

set outside [at_mean_arrival clk_scan]
set_input_delay  {*}$outside -max $tester_max $tester_in
set_input_delay  {*}$outside -min 0.0         $tester_in
set_output_delay {*}$outside -max $tester_max $tester_out
set_output_delay {*}$outside -min 0.0         $tester_out

# ---------------------------------------------------------------- resets
# In shift the tester drives the resets in step with its clock, through the
# synchronizer bypass, so they take the same share as every other port.
set tester_resets [get_ports {rst_acq_n rst_smp_n}]
set_input_delay {*}$outside -max $tester_max $tester_resets
set_input_delay {*}$outside -min 0.0         $tester_resets
