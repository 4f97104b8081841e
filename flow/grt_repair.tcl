# Slew and capacitance repair on global-route parasitics
# (POST_GLOBAL_ROUTE_TCL, or sourced by flow/grt_repair_run.tcl)
#
# The stage skips the flow's repair after global routing, which also runs
# repair_timing and took a minute per 1,000 nets. Its routed run then
# missed the slew limit on 749 pins (up to 1.33 ns at SS), and at global
# route the worst setup path began at a flop whose QN drove 44.6 fF with a
# slew of 590 ps into an INVx1 of 361 ps. This hook runs repair_design
# alone, legalises what it added, and routes the changed nets again before
# detailed routing. On the stage it found 612 slew and one capacitance
# violations, inserted 1,267 buffers and resized 107 cells in about three
# minutes; setup on global-route parasitics went from -280.0 to -163.5 ps
# and its total from -136.9 to -61.9 ns. The SDC is read again as sign-off reads it, with the
# port budgets counted from the built tree.
set ::clock_tree_built 1
source $::env(CTS_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
set_dont_use $::env(DONT_USE_CELLS)
global_route -start_incremental
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose
# Hold repair here (GRT_REPAIR_HOLD = 1), so that detailed routing takes the
# delay cells with the rest: on the routed stage, the physical ECO's
# incremental global route of 6,868 nets ran single-threaded for over 42
# minutes and was stopped. On the stage it kept no delay cell (RSZ-0064;
# see its configuration).
if { [info exists ::env(GRT_REPAIR_HOLD)] && $::env(GRT_REPAIR_HOLD) == 1 } {
  unset_dont_use [get_lib_cells */HB*]
  report_tns -min -digits 1
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
  set_dont_use $::env(DONT_USE_CELLS)
}
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_grt_repair.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance
