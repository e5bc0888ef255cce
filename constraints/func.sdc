# ============================================================================
# func.sdc
# Function mode constraints of the acquisition engine
# ============================================================================

# ---------------------------------------------------------------- clocks
# The second stepping sets CLK_ACQ_PERIOD to 7.187 (139.128 MHz, rounded down to the picosecond).
if {[info exists ::env(CLK_ACQ_PERIOD)]} {
  set clk_acq_period $::env(CLK_ACQ_PERIOD)
} else {
  set clk_acq_period 7.405
}
set clk_smp_period 15.273

create_clock -name clk_acq -period $clk_acq_period [get_ports clk_acq]
create_clock -name clk_smp -period $clk_smp_period [get_ports clk_smp]

set_clock_uncertainty -setup 0.2222 [get_clocks clk_acq]
set_clock_uncertainty -setup 0.4582 [get_clocks clk_smp]
set_clock_uncertainty -hold  0.05   [get_clocks {clk_acq clk_smp}]

# ---------------------------------------------------------------- derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ---------------------------------------------------------------- test pins
# Scan shift off in function.
set_case_analysis 0 [get_ports scan_en]
# Reset synchronizers in use in function.
set_case_analysis 0 [get_ports scan_mode]

# ---------------------------------------------------------------- drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl

# ---------------------------------------------------------------- snapshot stream (clk_smp)
set stream_in  [get_ports {s_axis_tdata[*] s_axis_tuser s_axis_tvalid}]
set stream_out [get_ports s_axis_tready]
set stream_max [expr {0.45 * $clk_smp_period}]

set outside [at_mean_arrival clk_smp]
set_input_delay  {*}$outside -max $stream_max $stream_in
set_input_delay  {*}$outside -min 0.0         $stream_in
set_output_delay {*}$outside -max $stream_max $stream_out
set_output_delay {*}$outside -min 0.0         $stream_out

# ---------------------------------------------------------------- sequencer link (clk_acq)
set link_in  [get_ports {seq_cfg_data[*] seq_cfg_valid seq_res_ready}]
set link_out [get_ports {seq_cfg_ready seq_res_data[*] seq_res_valid}]
set link_max [expr {0.65 * $clk_acq_period}]

set outside [at_mean_arrival clk_acq]
set_input_delay  {*}$outside -max $link_max $link_in
set_input_delay  {*}$outside -min 0.0       $link_in
set_output_delay {*}$outside -max $link_max $link_out
set_output_delay {*}$outside -min 0.0       $link_out

# ---------------------------------------------------------------- scan pins
# Chain 0 runs on clk_smp, chains 1 to 7 on clk_acq.
set acq_test_in  [get_ports {scan_en scan_mode scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set acq_test_out [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set acq_test_max [expr {0.5 * $clk_acq_period}]

set outside [at_mean_arrival clk_acq]
set_input_delay  {*}$outside -max $acq_test_max $acq_test_in
set_input_delay  {*}$outside -min 0.0           $acq_test_in
set_output_delay {*}$outside -max $acq_test_max $acq_test_out
set_output_delay {*}$outside -min 0.0           $acq_test_out

set smp_test_max [expr {0.5 * $clk_smp_period}]

set outside [at_mean_arrival clk_smp]
set_input_delay  {*}$outside -max $smp_test_max [get_ports {scan_in[0]}]
set_input_delay  {*}$outside -min 0.0           [get_ports {scan_in[0]}]
set_output_delay {*}$outside -max $smp_test_max [get_ports {scan_out[0]}]
set_output_delay {*}$outside -min 0.0           [get_ports {scan_out[0]}]

# ---------------------------------------------------------------- resets
# The resets have no share of a clock period because they are asynchronous.
# Their 7.0 ns bound below counts from the pin, so the input delay is zero.
set outside [at_mean_arrival clk_acq]
set_input_delay {*}$outside 0.0 [get_ports rst_acq_n]

set outside [at_mean_arrival clk_smp]
set_input_delay {*}$outside 0.0 [get_ports rst_smp_n]

# Both resets are asserted asynchronously and released through a two-stage reset
# synchronizer, so their paths to the synchronizers are bounded in delay only.
set_max_delay 7.0 -ignore_clock_latency -from [get_ports {rst_acq_n rst_smp_n}]
# An asynchronous assertion has no hold relation to either clock.
set_false_path -hold -from [get_ports {rst_acq_n rst_smp_n}]

# ---------------------------------------------------------------- clock domain crossings
# Every crossing is a Gray pointer into a two-stage synchronizer, or FIFO data
# that the pointer holds until it is read, so only the delay is bounded.
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks clk_acq] -to [get_clocks clk_smp]
# Asynchronous clocks have no hold relation.
set_false_path -hold -from [get_clocks clk_acq] -to [get_clocks clk_smp]
# Gray pointers and held FIFO data, as in the other direction.
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks clk_smp] -to [get_clocks clk_acq]
# Asynchronous clocks have no hold relation.
set_false_path -hold -from [get_clocks clk_smp] -to [get_clocks clk_acq]
