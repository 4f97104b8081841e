source $::env(FLOW_DIR)/pins.tcl
source $::env(FLOW_DIR)/macros.tcl

# BANKS
# The eight banks of the original delay stand in address order from west to
# east, in mirrored pairs along the north edge.
set banks [instances_of fakeram_256x128]
if { [llength $banks] != 8 } {
  utl::error FLW 922 "Expected 8 delay banks, found [llength $banks]."
}
set pairs {}
foreach { left right } $banks {
  lappend pairs [list $left $right]
}
place_bank_row $pairs fakeram_256x128 16.0
