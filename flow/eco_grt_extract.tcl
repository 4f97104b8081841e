# Global-route parasitics of 5_1_grt.odb for a physical ECO at global route
# (flow/eco_route.tcl, ECO_AT_GLOBAL_ROUTE = 1), written as one SPEF a
# corner (5_1_eco_grt_slow.spef, 5_1_eco_grt_fast.spef) in a session of
# its own: the ECO reads them as it reads extracted wires, since with the
# estimates made in its own session the resizer stopped on the nets that
# its edits by odb had changed (EST-0104).
source $::env(SCRIPTS_DIR)/load.tcl
close [open $::env(RESULTS_DIR)/5_1_eco_grt_empty.sdc w]
load_design 5_1_grt.odb 5_1_eco_grt_empty.sdc
file delete $::env(RESULTS_DIR)/5_1_eco_grt_empty.sdc
estimate_parasitics -global_routing -spef_file $::env(RESULTS_DIR)/5_1_eco_grt.spef
foreach corner { slow fast } {
  if { ![file exists $::env(RESULTS_DIR)/5_1_eco_grt_$corner.spef] } {
    utl::error FLW 1046 "No global-route SPEF written for corner $corner."
  }
}
