# CLOCKS
create_clock -name clk -period 888 [get_ports clk]
create_clock -name ring_clk -period 4000 [get_ports ring_clk]
set_clock_uncertainty -setup 25 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk ring_clk}]

# CLOCK CROSSINGS
# The commit request enters clk through a synchroniser, and the staged registers through holding registers
# that the synchronised request enables. One clk period keeps a multi-bit copy inside one capture cycle.
set_max_delay 888 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# Acknowledge, busy and sticky status bits and the flush toggle enter ring_clk through synchronisers, with
# the same bound
set_max_delay 888 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# The clocks have no phase relation, so a crossing into clk has no hold check
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# Nor has a crossing into ring_clk
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# MODE
# Scan enable is low in functional operation
set_case_analysis 0 [get_ports scan_en]
# Test mode is low in functional operation, so the clock gates follow their enables
set_case_analysis 0 [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 10 [all_outputs]
# Abstract views are written with ::abstract_views set, since write_timing_model would add the clock
# driver's delay to every arc and hide hold at the top
if {![info exists ::abstract_views]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk ring_clk}]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM has one typical Liberty view for every corner, so it is derated by 10%
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# Stream slave, the top's 400 ps plus 90 ps of top buffer, wire, tap spread and OCV
set slave_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast s_axis_tuser[*]}]
set_input_delay {*}$core_clock -max 490 $slave_inputs
set_input_delay {*}$core_clock -min -64 $slave_inputs
set_output_delay {*}$core_clock -max 490 [get_ports s_axis_tready]
set_output_delay {*}$core_clock -min -64 [get_ports s_axis_tready]

# Stream master, with the same top share
set master_outputs [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast m_axis_tuser[*]}]
set_output_delay {*}$core_clock -max 490 $master_outputs
set_output_delay {*}$core_clock -min -64 $master_outputs
set_input_delay {*}$core_clock -max 490 [get_ports m_axis_tready]
set_input_delay {*}$core_clock -min -64 [get_ports m_axis_tready]

# Return link from the top's station, credit from stage 0
set link_inputs [get_ports {ret_data[*] ret_last ret_pad ret_mark ret_valid dn_credit}]
set_input_delay {*}$core_clock -max 500 $link_inputs
set_input_delay {*}$core_clock -min -52 $link_inputs

# Link to stage 0, credit to the top's station
set link_outputs [get_ports {dn_data[*] dn_last dn_pad dn_mark dn_valid ret_credit}]
set_output_delay {*}$core_clock -max 500 $link_outputs
set_output_delay {*}$core_clock -min -30 $link_outputs

# Core reset from the top's distribution register
set_input_delay {*}$core_clock -max 450 [get_ports rst_n]
set_input_delay {*}$core_clock -min -52 [get_ports rst_n]

# Ring node
set ring_inputs [get_ports {ring_in_valid ring_in_data[*] ring_rst_n}]
set_input_delay {*}$ring_clock -max 2400 $ring_inputs
set_input_delay {*}$ring_clock -min -122 $ring_inputs
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring_clock -max 2400 $ring_outputs
set_output_delay {*}$ring_clock -min -30 $ring_outputs

# Scan chains, bit 0 on clk and bit 1 on ring_clk
set_input_delay {*}$core_clock -max 500 [get_ports {scan_in[0]}]
set_input_delay {*}$core_clock -min -52 [get_ports {scan_in[0]}]
set_output_delay {*}$core_clock -max 500 [get_ports {scan_out[0]}]
set_output_delay {*}$core_clock -min -30 [get_ports {scan_out[0]}]
set_input_delay {*}$ring_clock -max 2400 [get_ports {scan_in[1]}]
set_input_delay {*}$ring_clock -min -122 [get_ports {scan_in[1]}]
set_output_delay {*}$ring_clock -max 2400 [get_ports {scan_out[1]}]
set_output_delay {*}$ring_clock -min -30 [get_ports {scan_out[1]}]
