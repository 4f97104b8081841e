# CLOCKS
create_clock -name clk -period 5000 [get_ports clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_clock_uncertainty -setup 25 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk ring_clk}]

# CLOCK CROSSINGS
# Scan chains never leave their clock, so only the functional crossings reach across in shift. They keep
# the func bound of one clk period.
set_max_delay 888 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# Acknowledge and busy bits enter ring_clk through synchronisers, with the same bound
set_max_delay 888 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# The clocks have no phase relation, so a crossing into clk has no hold check
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# Nor has a crossing into ring_clk
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# MODE
# Scan enable is high for the whole shift, so every flop takes its scan input
set_case_analysis 1 [get_ports scan_en]
# Test mode is high during shift, so every clock gate passes the clock
set_case_analysis 1 [get_ports test_mode]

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
# The SRAM and register file have one typical Liberty view for every corner, so they are derated by 10%
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_32x46}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_32x46}]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# Every port gets 3 ns in shift, the top's 2 ns and up to 1 ns of top wiring. Hold budgets are those of func.

# Link from the upstream partition, credit from the downstream one
set link_inputs [get_ports {up_data[*] up_last up_pad up_mark up_valid dn_credit}]
set_input_delay {*}$core_clock -max 3000 $link_inputs
set_input_delay {*}$core_clock -min -52 $link_inputs

# Link to the downstream partition, credit to the upstream one
set link_outputs [get_ports {dn_data[*] dn_last dn_pad dn_mark dn_valid up_credit}]
set_output_delay {*}$core_clock -max 3000 $link_outputs
set_output_delay {*}$core_clock -min -30 $link_outputs

# Core reset from the top's distribution register
set_input_delay {*}$core_clock -max 3000 [get_ports rst_n]
set_input_delay {*}$core_clock -min -52 [get_ports rst_n]

# Ring node
set ring_inputs [get_ports {ring_in_valid ring_in_data[*] ring_rst_n}]
set_input_delay {*}$ring_clock -max 3000 $ring_inputs
set_input_delay {*}$ring_clock -min -122 $ring_inputs
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring_clock -max 3000 $ring_outputs
set_output_delay {*}$ring_clock -min -30 $ring_outputs

# Scan chains, bit 0 on clk and bit 1 on ring_clk
set_input_delay {*}$core_clock -max 3000 [get_ports {scan_in[0]}]
set_input_delay {*}$core_clock -min -52 [get_ports {scan_in[0]}]
set_output_delay {*}$core_clock -max 3000 [get_ports {scan_out[0]}]
set_output_delay {*}$core_clock -min -30 [get_ports {scan_out[0]}]
set_input_delay {*}$ring_clock -max 3000 [get_ports {scan_in[1]}]
set_input_delay {*}$ring_clock -min -122 [get_ports {scan_in[1]}]
set_output_delay {*}$ring_clock -max 3000 [get_ports {scan_out[1]}]
set_output_delay {*}$ring_clock -min -30 [get_ports {scan_out[1]}]
