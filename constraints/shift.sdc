# ============================================================================
# shift.sdc
# Scan shift mode constraints of the acquisition engine
# ============================================================================

# ---------------------------------------------------------------- clocks
# The tester drives each clock port from a channel of its own, with no phase
# relation between them. Every scan chain stays inside one domain.
set scan_period 40.0

create_clock -name clk_scan_acq -period $scan_period [get_ports clk_acq]
create_clock -name clk_scan_smp -period $scan_period [get_ports clk_smp]

set_clock_uncertainty -setup 1.2  [get_clocks {clk_scan_acq clk_scan_smp}]
set_clock_uncertainty -hold  0.05 [get_clocks {clk_scan_acq clk_scan_smp}]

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
set tester_max [expr {0.4 * $scan_period}]

set acq_in  [get_ports {seq_cfg_data[*] seq_cfg_valid seq_res_ready scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set acq_out [get_ports {seq_cfg_ready seq_res_data[*] seq_res_valid scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]

set outside [at_mean_arrival clk_scan_acq]
set_input_delay  {*}$outside -max $tester_max $acq_in
set_input_delay  {*}$outside -min 0.0         $acq_in
set_output_delay {*}$outside -max $tester_max $acq_out
set_output_delay {*}$outside -min 0.0         $acq_out

set smp_in  [get_ports {s_axis_tdata[*] s_axis_tuser s_axis_tvalid scan_in[0]}]
set smp_out [get_ports {s_axis_tready scan_out[0]}]

set outside [at_mean_arrival clk_scan_smp]
set_input_delay  {*}$outside -max $tester_max $smp_in
set_input_delay  {*}$outside -min 0.0         $smp_in
set_output_delay {*}$outside -max $tester_max $smp_out
set_output_delay {*}$outside -min 0.0         $smp_out

# scan_en and scan_mode reach both domains.
set test_in [get_ports {scan_en scan_mode}]
set outside [at_mean_arrival clk_scan_acq]
set_input_delay {*}$outside -max $tester_max $test_in
set_input_delay {*}$outside -min 0.0         $test_in
set outside [at_mean_arrival clk_scan_smp]
set_input_delay {*}$outside -max $tester_max -add_delay $test_in
set_input_delay {*}$outside -min 0.0         -add_delay $test_in

# ---------------------------------------------------------------- resets
# In shift the tester drives the resets in step with the clock of their
# domain, through the synchronizer bypass, so they take the same share as
# every other port.
set outside [at_mean_arrival clk_scan_acq]
set_input_delay {*}$outside -max $tester_max [get_ports rst_acq_n]
set_input_delay {*}$outside -min 0.0         [get_ports rst_acq_n]
set outside [at_mean_arrival clk_scan_smp]
set_input_delay {*}$outside -max $tester_max [get_ports rst_smp_n]
set_input_delay {*}$outside -min 0.0         [get_ports rst_smp_n]

# ---------------------------------------------------------------- clock domain crossings
# The functional crossings keep their Gray pointers and synchronizers in
# shift, so only the delay between the registers of the two domains is
# bounded, as in function mode. Ports keep the clock relation of their
# input delay.
set acq_registers [all_registers -clock clk_scan_acq]
set smp_registers [all_registers -clock clk_scan_smp]
set_max_delay 7.0 -ignore_clock_latency -from $acq_registers -to $smp_registers
# Unrelated tester channels have no hold relation.
set_false_path -hold -from [get_clocks clk_scan_acq] -to [get_clocks clk_scan_smp]
# As in the other direction.
set_max_delay 7.0 -ignore_clock_latency -from $smp_registers -to $acq_registers
# Unrelated tester channels have no hold relation.
set_false_path -hold -from [get_clocks clk_scan_smp] -to [get_clocks clk_scan_acq]
