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

# RING CLOCK LEAVES
# The ring_clk tree spans the die, and the builder left some leaf buffers far
# from their registers: in the top's second routed run clkbuf_3_5_3 stood at
# x = 1,295 um in the south margin and fed twelve ring exit registers at x =
# 1,483 um, 213 um of leaf wire and 220 ps of clock slew at TT. Each leaf
# buffer of the tree moves to the middle of its registers when it stands more
# than 20 um away; legalisation then finds it a site.
set micron [[ord::get_db_block] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
  if { ![string match clkbuf_*ring_clk_regs [$inst getName]] } {
    continue
  }
  set net ""
  foreach term [$inst getITerms] {
    if { [$term isOutputSignal] } {
      set net [$term getNet]
    }
  }
  if { $net eq "" || $net eq "NULL" } {
    continue
  }
  set xs {}
  set ys {}
  foreach term [$net getITerms] {
    if { [$term isInputSignal] && [[$term getMTerm] getSigType] == "CLOCK" && \
         [[[$term getInst] getMaster] isSequential] } {
      lassign [$term getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
  }
  if { [llength $xs] == 0 || [llength $xs] != [llength [$net getITerms]] - 1 } {
    continue
  }
  set cx [expr { round(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0) }]
  set cy [expr { round(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0) }]
  lassign [$inst getLocation] x y
  if { abs($cx - $x) + abs($cy - $y) > 20 * $micron } {
    utl::info FLW 956 [format "Ring clock leaf %s moved from (%.1f, %.1f) to (%.1f, %.1f) um." [$inst getName] \
      [expr { $x / double($micron) }] [expr { $y / double($micron) }] [expr { $cx / double($micron) }] \
      [expr { $cy / double($micron) }]]
    $inst setLocation $cx $cy
  }
}
estimate_parasitics -placement

# CLUSTER LATENCY
# The cluster's registers follow their tap by the mean insertion of the
# partitions in CLUSTER_LATENCY_MASTERS, as those partitions' registers do.
# What the cluster's tree lacks at SS is made up by buffers between the tap
# buffer and the tree. The cluster gives the top's port budgets their
# reference register, and it talks to the top-hat partition: on the stage's
# mean (482.6 ps at SS) the top missed setup by up to 130 ps into the top-hat
# partition's stream and return inputs, whose own tree is the shortest, so
# the top follows the top-hat partition alone. A view written before its
# partition's tree has no usable clock tree path, and then nothing is added.
set built [partition_trees_built]
proc partition_mean_latency { masters } {
  set inside {}
  foreach master $masters {
    foreach name [instances_of $master] {
      lappend inside [partition_latency $master slow max]
    }
  }
  return [mean $inside]
}
if { !$built } {
  utl::warn FLW 955 "Partition views without their own clock trees, so the cluster's latency is not matched."
}
set delay_cell BUFx4_ASAP7_75t_L
set target [partition_mean_latency $::env(CLUSTER_LATENCY_MASTERS)]
for { set count 0 } { $built && $count < 12 } { incr count } {
  set lack [expr { $target - ([mean [cluster_register_arrivals slow max]] - [tap_arrival clk_tap_cluster slow max]) }]
  utl::info FLW 954 [format "Cluster tree at SS lacks %.1f ps of the mean insertion %.1f ps of %s." $lack $target \
    $::env(CLUSTER_LATENCY_MASTERS)]
  if { $lack < 20.0 } {
    break
  }
  lassign [[[ord::get_db_block] findInst clk_tap_cluster] getLocation] x y
  insert_buffer -net clk_cluster -buffer_cell $delay_cell -buffer_name clk_cluster_delay \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  estimate_parasitics -placement
}

# LATE BRANCH
# Cluster registers that a stage drives (CLUSTER_LATE_CELLS: stage 3's
# return hop into u_return_station0) hang on a branch of their own from the
# cluster tree's root, with buffers until they follow their tap by the
# stage's insertion (CLUSTER_LATE_MASTERS), as the stages' registers do.
proc cluster_late_pins { } {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![[$inst getMaster] isSequential] } { continue }
    set match 0
    foreach pattern $::env(CLUSTER_LATE_CELLS) {
      if { [string match $pattern [$inst getName]] } { set match 1 }
    }
    if { !$match } { continue }
    foreach iterm [$inst getITerms] {
      if { [[$iterm getMTerm] getSigType] eq "CLOCK" } { lappend pins $iterm }
    }
  }
  return $pins
}
proc late_arrivals { iterms } {
  set times {}
  foreach iterm $iterms {
    lappend times [clock_arrival [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slow max]
  }
  return $times
}
if { $built && $::env(CLUSTER_LATE_CELLS) ne "" } {
  set block [ord::get_db_block]
  set late [cluster_late_pins]
  if { [llength $late] == 0 } {
    utl::error FLW 1010 "No cluster register matches CLUSTER_LATE_CELLS ($::env(CLUSTER_LATE_CELLS))."
  }
  set root [$block findInst clkbuf_0_clk_cluster]
  if { $root eq "NULL" } {
    utl::error FLW 1011 "No root buffer clkbuf_0_clk_cluster of the cluster's tree."
  }
  set source [[$root findITerm A] getNet]
  set xs {}
  set ys {}
  foreach iterm $late {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set cx [expr { round([mean $xs]) }]
  set cy [expr { round([mean $ys]) }]
  set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
  set driver [odb::dbInst_create $block $master clk_cluster_late_drive]
  $driver setLocation $cx $cy
  $driver setPlacementStatus PLACED
  set net [odb::dbNet_create $block clk_cluster_late]
  $net setSigType CLOCK
  [$driver findITerm A] connect $source
  [$driver findITerm Y] connect $net
  foreach iterm $late {
    $iterm disconnect
    $iterm connect $net
  }
  estimate_parasitics -placement
  set late_target [partition_mean_latency $::env(CLUSTER_LATE_MASTERS)]
  for { set count 0 } { $count < 16 } { incr count } {
    set lack [expr { $late_target - ([mean [late_arrivals $late]] - [tap_arrival clk_tap_cluster slow max]) }]
    utl::info FLW 1012 [format "Late branch (%d registers) at SS lacks %.1f ps of the mean insertion %.1f ps of %s." \
      [llength $late] $lack $late_target $::env(CLUSTER_LATE_MASTERS)]
    if { $lack < 20.0 } {
      break
    }
    insert_buffer -load_pins [get_pins clk_cluster_late_drive/A] -buffer_cell $delay_cell \
      -buffer_name clk_cluster_late_delay -net_name clk_cluster_late_chain \
      -location [list [ord::dbu_to_microns $cx] [ord::dbu_to_microns $cy]]
    estimate_parasitics -placement
  }
}

# SDC AGAIN
# The port budgets name the register nearest the mean clock arrival, which
# the cluster's new latency and the late branch have moved: read at the
# step's start, they named a register of the late branch, 200 ps late, and
# repair chased -181 ps on the top-hat partition's stream inputs that a
# session reading the SDC afterwards put at +8.4 ps.
source $::env(CTS_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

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
# PORT BUFFERS
# The cluster's clk chain ends on scan_out[0] with no buffer: the chain's
# last flop drove the port and a NOR gate, and sign-off's electrical check
# failed port_buffers on it in the top's second run. Every output port that a
# buffer does not drive gets one beside its pin.
foreach bterm [[ord::get_db_block] getBTerms] {
  if { [$bterm getIoType] != "OUTPUT" || [$bterm getNet] == "NULL" } {
    continue
  }
  set driver ""
  foreach iterm [[$bterm getNet] getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [[$iterm getInst] getMaster]
    }
  }
  if { $driver != "" && [string match BUF* [$driver getName]] } {
    continue
  }
  set box [$bterm getBBox]
  set x [ord::dbu_to_microns [expr { ([$box xMin] + [$box xMax]) / 2 }]]
  set y [ord::dbu_to_microns [expr { ([$box yMin] + [$box yMax]) / 2 }]]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins [list [sta::find_pin [$bterm getName]]] \
    -location [list $x $y] -buffer_name port_buffer
  utl::info FLW 957 "Output port [$bterm getName] buffered."
}
estimate_parasitics -placement

set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_taps
