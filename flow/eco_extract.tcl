source $::env(SCRIPTS_DIR)/load.tcl
# ECO_SOURCE and ECO_SPEF name the database and the SPEF: the Vt-swap ECO
# reads the filled database, the physical ECO (flow/eco_route.tcl) the
# swapped one.
set eco_source [expr { [info exists ::env(ECO_SOURCE)] ? $::env(ECO_SOURCE) : "5_3_fillcell" }]
set eco_spef [expr { [info exists ::env(ECO_SPEF)] ? $::env(ECO_SPEF) : "5_4_eco.spef" }]
load_design $eco_source.odb 5_route.sdc

# Extraction drops the routed wires' patches from the database in memory, so
# it runs in a session of its own that writes only the SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$eco_spef
