# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um. The tree is routed on M5, which has 19.
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# The tree builder would give the SRAMs a macro tree of their own, clocked well apart from the
# registers. Their clock pins stay off the tree here, and cts_repair.tcl hangs them on it.
set sram_clock_pins [get_pins -of_objects [get_cells -filter "ref_name =~ fake*"] -filter "is_clock"]
foreach pin $sram_clock_pins {
  disconnect_pin [get_nets -of_objects $pin] $pin
}
puts "SRAM clock pins held off the tree: [llength $sram_clock_pins]"
