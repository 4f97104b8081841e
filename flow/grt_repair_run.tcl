# Repair after global routing as a step of its own, on a database that was
# written without the POST_GLOBAL_ROUTE_TCL hook (see flow/grt_repair.tcl).
# It reads and writes 5_1_grt.odb.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
source $::env(FLOW_DIR)/grt_repair.tcl
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
