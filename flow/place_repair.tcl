source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables place
load_design 3_place.odb 3_place.sdc

set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
report_worst_slack -max -digits 1
# Setup only: hold waits for the clock tree
repair_timing -setup -repair_tns $::env(TNS_END_PERCENT) -skip_last_gasp

set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement
estimate_parasitics -placement

# PLACED TIMING
# Setup binds at the slow corner, so the totals are the slow corner's
report_worst_slack -max -digits 1
report_tns -max -digits 1
foreach corner { slow fast } {
  puts "Corner $corner"
  report_checks -path_delay max -scenes $corner -format slack_only -digits 1
}
report_checks -path_delay max -scenes slow -group_path_count 20 -format end -digits 1
report_checks -path_delay max -scenes slow -fields { slew cap fanout } -digits 1
report_design_area

orfs_write_db $::env(RESULTS_DIR)/3_6_place_repair.odb
