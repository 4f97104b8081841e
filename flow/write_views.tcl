source $::env(SCRIPTS_DIR)/load.tcl
set sdc_file $::env(SDC_FILE)
erase_non_stage_variables generate_abstract

set stem $::env(ABSTRACT_SOURCE)
set design_stage [lindex [extract_stage $::env(RESULTS_DIR)/$stem.odb] 0]
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$stem.odb
# The committed SDC, read with ::abstract_views set, gives the clock ports
# no driving cell, whose delay write_timing_model would add to every arc
set ::abstract_views 1
read_sdc $sdc_file
source $::env(PLATFORM_DIR)/setRC.tcl

# A routed database's extracted wires: 6_final.spef from finish, or a SPEF
# that flow/eco_extract.tcl wrote beside 5_route.odb (ECO_SPEF=5_route.spef)
if { $design_stage >= 5 && [file exists $::env(RESULTS_DIR)/$stem.spef] } {
  read_spef $::env(RESULTS_DIR)/$stem.spef
} else {
  # Before the tree the clock is one unbuffered net, whose wire delay would
  # stand in the views as nanoseconds of insertion, so it is taken as ideal
  if { $design_stage < 4 } {
    set_wire_rc -clock -resistance 1e-9 -capacitance 1e-9
  }
  estimate_parasitics -placement
}
if { $design_stage >= 4 } {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

# One corner a session, or the fast view takes the slow clock-to-output
set corner $::env(CORNERS)
write_timing_model -scene $corner $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
