source $::env(SCRIPTS_DIR)/load.tcl
set eco_source [expr { [info exists ::env(ECO_SOURCE)] ? $::env(ECO_SOURCE) : "5_3_fillcell" }]
load_design $eco_source.odb 5_route.sdc

# VT SWAPS FROM flow/eco.tcl
set db [ord::get_db]
set block [ord::get_db_block]
set swaps [open $::env(RESULTS_DIR)/5_4_eco_swaps.txt]
set count 0
while { [gets $swaps line] >= 0 } {
  lassign $line name master_name
  set inst [$block findInst $name]
  set master [$db findMaster $master_name]
  if { $inst == "NULL" || $master == "NULL" } {
    utl::error FLW 941 "Cannot swap $name to $master_name."
  }
  $inst swapMaster $master
  incr count
}
close $swaps
utl::info FLW 942 "Swapped $count cells to a faster Vt."

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
