source $::env(FLOW_DIR)/pins.tcl

lassign [die_box] x0 y0 x1 y1
# Partition origin, as the partitions are placed
set origin [on_pin_grid $::env(TOP_CHANNEL)]
set middle [expr { ($x1 - $x0) / 2.0 }]

# STREAM PORTS
# South edge, straight below the top-hat partition's own stream pins
set stream_ports [concat \
  [port_bits s_axis_tdata*] [port_bits s_axis_tvalid] [port_bits s_axis_tlast] \
  [port_bits s_axis_tuser*] [port_bits s_axis_tready] \
  [port_bits m_axis_tdata*] [port_bits m_axis_tvalid] [port_bits m_axis_tlast] \
  [port_bits m_axis_tuser*] [port_bits m_axis_tready]]
place_edge_pins $stream_ports south [expr { $origin + 4.0 }]

# RING
# Entry on the west edge at the top-hat partition's ring input, exit on the
# east edge at the last stage's ring output
set ring_end [place_edge_pins [ring_ports ring_in] west [expr { $origin + $::ring_base }]]
place_edge_pins {ring_clk ring_rst_n} west [expr { $ring_end + 1.0 }]
place_edge_pins [ring_ports ring_out] east [expr { $origin + $::ring_base }]

# CLOCK, RESET AND TEST
# Clock root and reset at mid-south, beside the top's own register cluster
place_centred_pins {rst_n clk} south $middle 2.0
place_centred_pins {scan_en test_mode} south [expr { $middle - 8.0 }]
place_centred_pins [concat [port_bits scan_in*] [port_bits scan_out*]] south [expr { $middle + 16.0 }]

check_all_pins_placed
