source $::env(FLOW_DIR)/pins.tcl
source $::env(FLOW_DIR)/macros.tcl
source $::env(FLOW_DIR)/morph_top/clock_taps.tcl

# SDC AFTER THE TREE
# The port budgets count from the registers' mean clock arrival, which
# exists only once the tree is built, so the SDC is read again first.
set ::clock_tree_built 1
source $::env(CTS_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# H-TREE AFTER CTS
# The cluster's tree changes the load behind its tap and legalisation has
# moved cells round the tree, so the trim of htree.tcl runs once more.
if { [info procs trim_htree] != "" } {
  trim_htree
}

# CLUSTER LATENCY
# The cluster's registers should follow their tap by the partitions' own
# mean insertion, as the partitions' registers do. What the cluster's tree
# lacks at SS is made up by buffers between the tap buffer and the tree.
# A view written before its partition's tree has no usable clock tree
# path, and then nothing is added.
set built [partition_trees_built]
set inside {}
foreach name [concat [instances_of morph_tophat] [instances_of morph_stage]] {
  lappend inside [partition_latency [[[[ord::get_db_block] findInst $name] getMaster] getName] slow max]
}
if { !$built } {
  utl::warn FLW 955 "Partition views without their own clock trees, so the cluster's latency is not matched."
}
set delay_cell BUFx4_ASAP7_75t_L
for { set count 0 } { $built && $count < 12 } { incr count } {
  set lack [expr { [mean $inside] - ([mean [cluster_register_arrivals slow max]] - [tap_arrival clk_tap_cluster slow max]) }]
  utl::info FLW 954 [format "Cluster tree at SS lacks %.1f ps of the partitions' mean insertion %.1f ps." $lack [mean $inside]]
  if { $lack < 20.0 } {
    break
  }
  lassign [[[ord::get_db_block] findInst clk_tap_cluster] getLocation] x y
  insert_buffer -net clk_cluster -buffer_cell $delay_cell -buffer_name clk_cluster_delay \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  estimate_parasitics -placement
}

# PARTITION PIN SLEW
# The partitions' timing views carry no transition limit on their inputs,
# so repair_design left the 670 um credit hop into stage 3's east edge
# unbuffered: 1,596 ps of slew at u_stage3/dn_credit and -170 ps of setup
# after the tree. The library's own limit (320 ps at SS) is put on every
# pin of the design, the partitions' inputs included (OpenSTA takes no pin
# here), and write_sdc carries it to the later steps.
set_max_transition 320 [current_design]
repair_design_helper

# REPAIR
# Setup and hold at both corners. The HB delay cells are freed for hold.
stand_in_partition_clocks
unset_dont_use [get_lib_cells */HB*]
repair_timing_helper -setup
repair_timing_helper -hold
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_taps
