source $::env(SCRIPTS_DIR)/load.tcl
# Loaded with an empty SDC, because 5_route.sdc names the tree stage's
# reference register as a literal pin, and a delay with a reference pin
# cannot be unset. The project SDC follows the SPEF, as in sign-off, since
# it picks the budgets' reference register from the arrivals of that time.
close [open $::env(RESULTS_DIR)/5_empty.sdc w]
# ECO_SOURCE names the database (default the filled one, 5_3_fillcell) and
# ECO_SPEF its extracted SPEF (default 5_4_eco.spef); make eco-again-LEVEL
# runs the swaps once more on 5_route.odb after a physical ECO.
set eco_source [expr { [info exists ::env(ECO_SOURCE)] ? $::env(ECO_SOURCE) : "5_3_fillcell" }]
set eco_spef [expr { [info exists ::env(ECO_SPEF)] ? $::env(ECO_SPEF) : "5_4_eco.spef" }]
load_design $eco_source.odb 5_empty.sdc
file delete $::env(RESULTS_DIR)/5_empty.sdc

# EXTRACTED PARASITICS
# From flow/eco_extract.tcl. One extraction serves both corners, as in the
# flow's final report.
set spef $::env(RESULTS_DIR)/$eco_spef
foreach corner { slow fast } {
  read_spef -corner $corner $spef
}

# SDC AS SIGN-OFF READS IT
set ::clock_tree_built 1
source $::env(CTS_SDC_FILE)
set_propagated_clock [all_clocks]

proc report_slack { label } {
  puts $label
  foreach corner { slow fast } {
    puts "Corner $corner"
    report_checks -path_delay max -scenes $corner -format slack_only -digits 1
    report_checks -path_delay min -scenes $corner -format slack_only -digits 1
  }
  report_tns -digits 1
  report_tns -min -digits 1
}
report_slack "BEFORE ECO"

# SETUP BY THRESHOLD VOLTAGE
# Cells of the three Vt flavours share their layout apart from the implant,
# so a swap needs no placement or routing. Sizing and buffering would: an ECO
# that rerouted its nets left the routed top-hat partition with hundreds of
# thousands of violations, and rebuffering crashed, so neither is used here.
# The swaps mark their nets for the global router, which must be listening,
# and it then drops those nets' wires, so this session only chooses the swaps
# and flow/eco_apply.tcl makes them on the routed database.
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
set_dont_use $::env(DONT_USE_CELLS)
global_route -start_incremental
repair_timing -setup -setup_margin 0 -sequence "vt_swap" -skip_last_gasp -verbose
report_slack "AFTER ECO"
report_checks -path_delay max -scenes slow -group_path_count 10 -format end -digits 1
report_checks -path_delay min -scenes fast -group_path_count 10 -format end -digits 1

set swaps [open $::env(RESULTS_DIR)/5_4_eco_swaps.txt w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if { ![dict exists $before $name] } {
    utl::error FLW 940 "The ECO added $name, which it must not."
  }
  if { [dict get $before $name] != $master } {
    puts $swaps "$name $master"
  }
}
close $swaps
file delete $spef
