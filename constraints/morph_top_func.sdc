# CLOCKS
create_clock -name clk -period 888 [get_ports clk]
create_clock -name ring_clk -period 4000 [get_ports ring_clk]
set_clock_uncertainty -setup 25 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk ring_clk}]

# RESETS
# rst_n is asynchronous at the pin and reaches only the first stage of the clk reset synchroniser. The bound
# of one clk period keeps the pin-to-synchroniser wire short.
set_max_delay 888 -ignore_clock_latency -from [get_ports rst_n]
# An asynchronous pin has no hold relation to clk
set_false_path -hold -from [get_ports rst_n]
# ring_rst_n likewise reaches only the ring_clk reset synchroniser, with the same bound
set_max_delay 888 -ignore_clock_latency -from [get_ports ring_rst_n]
# It has no hold relation to ring_clk
set_false_path -hold -from [get_ports ring_rst_n]

# MODE
# Scan enable is low in functional operation
set_case_analysis 0 [get_ports scan_en]
# Test mode is low in functional operation, so the clock gates follow their enables
set_case_analysis 0 [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# Stream slave
set slave_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast s_axis_tuser[*]}]
set_input_delay {*}$core_clock -max 400 $slave_inputs
set_input_delay {*}$core_clock -min 0 $slave_inputs
set_output_delay {*}$core_clock -max 400 [get_ports s_axis_tready]
set_output_delay {*}$core_clock -min 0 [get_ports s_axis_tready]

# Stream master
set master_outputs [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast m_axis_tuser[*]}]
set_output_delay {*}$core_clock -max 400 $master_outputs
set_output_delay {*}$core_clock -min 0 $master_outputs
set_input_delay {*}$core_clock -max 400 [get_ports m_axis_tready]
set_input_delay {*}$core_clock -min 0 [get_ports m_axis_tready]

# Configuration ring
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring_clock -max 1600 $ring_inputs
set_input_delay {*}$ring_clock -min 0 $ring_inputs
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring_clock -max 1600 $ring_outputs
set_output_delay {*}$ring_clock -min 0 $ring_outputs

# Scan chains, even bits on clk and odd bits on ring_clk
# The tester leaves them idle in this mode, so 100 ps is enough and leaves the long top wiring its share.
set scan_core_inputs [get_ports {scan_in[0] scan_in[2] scan_in[4] scan_in[6] scan_in[8] scan_in[10]}]
set scan_core_outputs [get_ports {scan_out[0] scan_out[2] scan_out[4] scan_out[6] scan_out[8] scan_out[10]}]
set scan_ring_inputs [get_ports {scan_in[1] scan_in[3] scan_in[5] scan_in[7] scan_in[9] scan_in[11]}]
set scan_ring_outputs [get_ports {scan_out[1] scan_out[3] scan_out[5] scan_out[7] scan_out[9] scan_out[11]}]
set_input_delay {*}$core_clock -max 100 $scan_core_inputs
set_input_delay {*}$core_clock -min 0 $scan_core_inputs
set_output_delay {*}$core_clock -max 100 $scan_core_outputs
set_output_delay {*}$core_clock -min 0 $scan_core_outputs
set_input_delay {*}$ring_clock -max 100 $scan_ring_inputs
set_input_delay {*}$ring_clock -min 0 $scan_ring_inputs
set_output_delay {*}$ring_clock -max 100 $scan_ring_outputs
set_output_delay {*}$ring_clock -min 0 $scan_ring_outputs
