source $::env(FLOW_DIR)/pins.tcl

lassign [die_box] x0 y0 x1 y1
set middle [expr { ($x1 - $x0) / 2.0 }]

# STREAM PORTS
# South edge at the west end, straight above the top's stream pins
set stream_ports [concat \
  [port_bits s_axis_tdata*] [port_bits s_axis_tvalid] [port_bits s_axis_tlast] \
  [port_bits s_axis_tuser*] [port_bits s_axis_tready] \
  [port_bits m_axis_tdata*] [port_bits m_axis_tvalid] [port_bits m_axis_tlast] \
  [port_bits m_axis_tuser*] [port_bits m_axis_tready]]
place_edge_pins $stream_ports south 4.0

# LINKS AND RING
# Stage 0 abuts the east edge, so dn_* and ring_out_* take the heights of a
# stage's up_* and ring_in_*. The return link enters below them.
place_edge_pins [link_ports ret] east $::return_base
place_edge_pins [link_ports dn] east $::link_base
place_edge_pins [ring_ports ring_out] east $::ring_base
set ring_end [place_edge_pins [ring_ports ring_in] west $::ring_base]
place_edge_pins {ring_clk ring_rst_n} west [expr { $ring_end + 1.0 }]

# CLOCK, RESET AND TEST
place_edge_pins {clk} south $middle
place_centred_pins {rst_n scan_en test_mode} south [expr { $middle - 6.0 }]
place_centred_pins [concat [port_bits scan_in*] [port_bits scan_out*]] south [expr { $middle + 6.0 }]

check_all_pins_placed
