source $::env(FLOW_DIR)/pins.tcl

lassign [die_box] x0 y0 x1 y1
set middle [expr { ($x1 - $x0) / 2.0 }]

# LINKS AND RING
# Upstream and ring input arrive on the west edge, downstream and ring
# output leave on the east edge at the same heights.
place_edge_pins [link_ports up] west $::link_base
place_edge_pins [link_ports dn] east $::link_base
set ring_end [place_edge_pins [ring_ports ring_in] west $::ring_base]
place_edge_pins [ring_ports ring_out] east $::ring_base
place_edge_pins {ring_clk ring_rst_n} west [expr { $ring_end + 1.0 }]

# CLOCK, RESET AND TEST
# These come from the top's cluster beside the clock root in the south
# margin, so they sit around the middle of the south edge.
place_edge_pins {clk} south $middle
place_centred_pins {rst_n scan_en test_mode} south [expr { $middle - 6.0 }]
place_centred_pins [concat [port_bits scan_in*] [port_bits scan_out*]] south [expr { $middle + 6.0 }]

check_all_pins_placed
