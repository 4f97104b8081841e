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

# CLOCK GATES
# The tree builder moves each clock gate to the root of its gated branch. In
# the stage that took ten gates from the logic strip into the bank pin
# channels (chord 1's u_gate_buffer_b from y = 57 to 98 um), where the leaf
# that drives them must reach round the banks: 489 um of global route for
# 80 um between its pins, and 230 ps of wire delay at SS. The gates keep
# their placed locations (FIRM), and legalisation still may move them.
set gates 0
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] && [$inst getPlacementStatus] == "PLACED" } {
    $inst setPlacementStatus FIRM
    incr gates
  }
}
puts "Clock gates held in place: $gates"
