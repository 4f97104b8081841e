# Detailed-route mend as a step of its own, on a routed database that was
# written without the POST_DETAIL_ROUTE_TCL hook (see flow/drt_mend.tcl).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
source $::env(FLOW_DIR)/drt_mend.tcl
if { ![design_is_routed] } {
  utl::error FLW 966 "Design has unrouted nets after the mend."
}
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
