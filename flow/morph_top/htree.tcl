source $::env(FLOW_DIR)/pins.tcl
source $::env(FLOW_DIR)/macros.tcl
source $::env(FLOW_DIR)/morph_top/clock_taps.tcl

# CLOCK H-TREE OF clk
# The tree has six taps: the clk pin of every partition and the input of
# the cluster's tap buffer, whose own tree is built by CTS below it. All
# taps lie on the south edge of the partitions or in the south margin, so
# every buffer stands in the south margin. From the root at the clk pin
# three branches of four buffers each end in a driver for a pair of taps,
# which feeds a leaf buffer beside each tap:
#   west    top-hat partition and stage 0
#   middle  stage 1 and the cluster
#   east    stages 2 and 3
# Every root-to-tap path thus has the same buffers. A branch nearer the
# root runs out past its pair and back, so that all paths also have about
# the same wire and keep together from SS to FF.

# ORFS sources this file inside a procedure, so the shape shared with the
# procedures below is declared global
global root_x margin_y cluster_x pairs pair_x extra tap_x tree_cell centre half branch_slope

set block [ord::get_db_block]
set tree_cell BUFx16f_ASAP7_75t_L
set root_cell BUFx24_ASAP7_75t_L
set tap_cell $::env(CTS_BUF_LIST)

set clock_net [[$block findBTerm clk] getNet]
set tophat [instances_of morph_tophat]
set stages [instances_of morph_stage]
set partition_pins {}
set cluster_pins {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if { [[$inst getMaster] isBlock] } {
    dict set partition_pins [$inst getName] $iterm
  } elseif { [$iterm isInputSignal] } {
    lappend cluster_pins $iterm
  }
}
if { [dict size $partition_pins] != 5 || [llength $cluster_pins] == 0 } {
  utl::error FLW 950 "clk reaches [dict size $partition_pins] partitions and [llength $cluster_pins]\
    other pins, expected 5 partitions and the top's registers."
}

# GEOMETRY
proc pin_xy { iterm } {
  lassign [$iterm getAvgXY] found x y
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

proc inst_box { name } {
  set box [[[ord::get_db_block] findInst $name] getBBox]
  return [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

# Buffers stand in the middle of the south margin's rows
lassign [core_box] core_x0 core_y0 core_x1 core_y1
lassign [inst_box [lindex $stages 0]] stage_x0 partition_y0
set margin_top $core_y0
foreach row [$block getRows] {
  set row_box [$row getBBox]
  if { [ord::dbu_to_microns [$row_box yMax]] <= $partition_y0 } {
    set margin_top [expr { max($margin_top, [ord::dbu_to_microns [$row_box yMax]]) }]
  }
}
set margin_y [expr { ($core_y0 + $margin_top) / 2.0 }]
set root_box [[$block findBTerm clk] getBBox]
set root_x [ord::dbu_to_microns [expr { ([$root_box xMin] + [$root_box xMax]) / 2 }]]
foreach name [concat $tophat $stages] {
  set tap_x($name) [lindex [pin_xy [dict get $partition_pins $name]] 0]
}

# NETLIST EDITS
# A net never takes its driver's name, because SPEF readers take the net's
# inner nodes (name:number) for pins of an instance of that name.
proc add_buffer { name cell input_net } {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  [$inst findITerm A] connect $input_net
  set output_net [odb::dbNet_create $block ${name}_out]
  $output_net setSigType CLOCK
  [$inst findITerm Y] connect $output_net
  return $output_net
}

proc move_to_net { iterm net } {
  $iterm disconnect
  $iterm connect $net
}

# CLUSTER TAP
# One buffer at the centre of the cluster takes every register clock pin
# of the top, so the cluster's tap sees a single input like a partition.
set sum_x 0.0
foreach iterm $cluster_pins {
  set sum_x [expr { $sum_x + [lindex [pin_xy $iterm] 0] }]
}
set cluster_x [expr { $sum_x / [llength $cluster_pins] }]
set cluster_net [add_buffer clk_tap_cluster $tap_cell $clock_net]
$cluster_net rename clk_cluster
foreach iterm $cluster_pins {
  move_to_net $iterm $cluster_net
}
set tap_x(clk_tap_cluster) $cluster_x

# LEAF CELL
# A partition view written before the partition's own tree carries its
# whole clock net, a few pF, on the clk pin, which only the largest buffer
# can drive. A view from a built tree shows the tree's root buffer.
proc leaf_cell { tap } {
  global tree_cell
  if { $tap == "clk_tap_cluster" } {
    return $tree_cell
  }
  set master [[[[ord::get_db_block] findInst $tap] getMaster] getName]
  set load [get_property [lindex [get_lib_pins $master/clk] 0] capacitance]
  return [expr { $load > 200.0 ? "BUFx24_ASAP7_75t_L" : $tree_cell }]
}

# TREE NETLIST
# Root, then each branch as t1 t2 t3 and the pair driver x, and a leaf
# buffer beside every tap, so that a tap's own load stays off the long
# wire from the pair driver
set root_net [add_buffer clk_htree_root $root_cell $clock_net]
set pairs [dict create \
  west [list $tophat [lindex $stages 0]] \
  middle [list [lindex $stages 1] clk_tap_cluster] \
  east [list [lindex $stages 2] [lindex $stages 3]]]
set tree_nets [list $root_net]
dict for {branch pair} $pairs {
  set net $root_net
  foreach level {t1 t2 t3 x} {
    set net [add_buffer clk_htree_${branch}_$level $tree_cell $net]
    lappend tree_nets $net
  }
  foreach tap $pair {
    set leaf_net [add_buffer clk_htree_leaf_$tap [leaf_cell $tap] $net]
    lappend tree_nets $leaf_net
    set inst [$block findInst $tap]
    move_to_net [$inst findITerm [expr { $tap == "clk_tap_cluster" ? "A" : "clk" }]] $leaf_net
  }
}

# BRANCH SHAPES
# Each branch runs from the root towards its pair driver x and past it by
# half its extra length, then back to x. Of its four segments, as many go
# out as keep their lengths most alike. The pair driver starts midway
# between its two taps.
proc branch_points { branch } {
  global root_x margin_y pair_x extra
  set x $pair_x($branch)
  set direct [expr { abs($x - $root_x) }]
  set direction [expr { $x < $root_x ? -1.0 : 1.0 }]
  set out [expr { $direct + $extra($branch) / 2.0 }]
  set back [expr { $extra($branch) / 2.0 }]
  set best_out 4
  set best_ratio 1e9
  foreach count {1 2 3 4} {
    if { $count == 4 && $back > 1.0 } {
      continue
    }
    set lengths [list [expr { $out / $count }]]
    if { $count < 4 } {
      lappend lengths [expr { max($back, 1e-3) / (4 - $count) }]
    }
    set ratio [expr { [tcl::mathfunc::max {*}$lengths] / [tcl::mathfunc::min {*}$lengths] }]
    if { $ratio < $best_ratio } {
      set best_ratio $ratio
      set best_out $count
    }
  }
  set points {}
  for { set index 1 } { $index <= 4 } { incr index } {
    if { $index <= $best_out } {
      set along [expr { $out * $index / double($best_out) }]
    } else {
      set along [expr { $out + $back * ($index - $best_out) / double(4 - $best_out) }]
    }
    set position [expr { $along <= $out ? $root_x + $direction * $along : $root_x + $direction * (2 * $out - $along) }]
    lappend points [list $position $margin_y]
  }
  return $points
}

proc place_centred { name x y } {
  set inst [[ord::get_db_block] findInst $name]
  set master [$inst getMaster]
  $inst setPlacementStatus PLACED
  $inst setLocation [expr { [um_to_dbu $x] - [$master getWidth] / 2 }] [expr { [um_to_dbu $y] - [$master getHeight] / 2 }]
}

proc place_tree { } {
  global root_x margin_y cluster_x pairs tap_x
  place_centred clk_htree_root $root_x $margin_y
  place_centred clk_tap_cluster $cluster_x $margin_y
  dict for {branch pair} $pairs {
    foreach level {t1 t2 t3 x} point [branch_points $branch] {
      place_centred clk_htree_${branch}_$level {*}$point
    }
    foreach tap $pair {
      place_centred clk_htree_leaf_$tap $tap_x($tap) $margin_y
    }
  }
  detailed_placement
}

# TRIM
# The tree is balanced at the inputs of the leaf buffers, which are alike
# for every tap, so a partition view's clk pin load does not steer it.
# Every branch starts with the extra length that gives all root-to-leaf
# paths the wire of the longest. Each round then lengthens the branches
# that arrive early at SS and keeps the shortest extra at zero, and moves
# a pair driver towards its later leaf. Steps are damped and bounded,
# because wire delay grows with the square of a segment's length.
proc leaf_arrival { tap corner } {
  return [clock_arrival [get_pins clk_htree_leaf_$tap/A] $corner max]
}

set longest 0.0
dict for {branch pair} $pairs {
  lassign $pair first second
  set pair_x($branch) [expr { ($tap_x($first) + $tap_x($second)) / 2.0 }]
  set centre($branch) $pair_x($branch)
  set half($branch) [expr { abs($tap_x($second) - $tap_x($first)) / 2.0 }]
  set path($branch) [expr { abs($pair_x($branch) - $root_x) + $half($branch) }]
  set longest [expr { max($longest, $path($branch)) }]
}
dict for {branch pair} $pairs {
  set extra($branch) [expr { $longest - $path($branch) }]
  set branch_slope($branch) 0.25
}

proc trim_htree { } {
  global pairs extra pair_x centre half branch_slope
  set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  set_propagated_clock [all_clocks]
  set pair_slope 0.5
  for { set round 1 } { $round <= 12 } { incr round } {
    place_tree
    estimate_parasitics -placement
    set latest 0.0
    dict for {branch pair} $pairs {
      lassign $pair first second
      set first_time [leaf_arrival $first slow]
      set second_time [leaf_arrival $second slow]
      set arrival($branch) [expr { ($first_time + $second_time) / 2.0 }]
      set imbalance($branch) [expr { $first_time - $second_time }]
      set latest [expr { max($latest, $arrival($branch)) }]
    }
    set worst 0.0
    set report {}
    dict for {branch pair} $pairs {
      set error [expr { $latest - $arrival($branch) }]
      set worst [expr { max($worst, $error, abs($imbalance($branch))) }]
      lappend report [format "%s extra %.1f um, early by %.1f ps, pair %+.1f ps" $branch $extra($branch) $error $imbalance($branch)]
    }
    utl::info FLW 951 "H-tree round $round at SS: [join $report {; }]"
    if { $worst < 2.0 } {
      break
    }

    # Slope in ps per um from the last round, where the branch moved enough
    dict for {branch pair} $pairs {
      if { [info exists last_extra($branch)] && abs($extra($branch) - $last_extra($branch)) > 5.0 } {
        set measured [expr { ($arrival($branch) - $last_arrival($branch)) / ($extra($branch) - $last_extra($branch)) }]
        set branch_slope($branch) [expr { max(0.1, min(1.5, $measured)) }]
      }
      set last_extra($branch) $extra($branch)
      set last_arrival($branch) $arrival($branch)
    }

    # The first tap is the western one, so a late first leaf pulls x west
    dict for {branch pair} $pairs {
      set step [expr { 0.6 * ($latest - $arrival($branch)) / $branch_slope($branch) }]
      set extra($branch) [expr { $extra($branch) + min($step, 80.0) }]
      set shift [expr { max(-20.0, min(20.0, 0.6 * $imbalance($branch) / (2.0 * $pair_slope))) }]
      set pair_x($branch) [expr { max($centre($branch) - 0.8 * $half($branch), \
        min($centre($branch) + 0.8 * $half($branch), $pair_x($branch) - $shift)) }]
    }
    set shortest [tcl::mathfunc::min {*}[lmap branch [dict keys $pairs] { set extra($branch) }]]
    dict for {branch pair} $pairs {
      set extra($branch) [expr { min(800.0, $extra($branch) - $shortest) }]
    }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match clk_htree_* [$inst getName]] || [$inst getName] == "clk_tap_cluster" } {
      $inst setPlacementStatus FIRM
    }
  }
}

trim_htree

# RULES
# Tree buffers keep their places through every later legalisation (FIRM),
# and the tree's nets get at least double width and spacing on M6 and M7.
# The kit's deck forbids a width that is an even multiple of the minimum
# (M6.W.3, M7.W.3: the top's second sign-off run had 6 markers on the
# double-width trunks), so the trunks take three times the minimum width
# and twice the minimum spacing.
set tech [ord::get_db_tech]
set widths {}
set spacings {}
foreach layer_name {M6 M7} {
  set layer [$tech findLayer $layer_name]
  lappend widths $layer_name [expr { 3 * [ord::dbu_to_microns [$layer getWidth]] }]
  lappend spacings $layer_name [expr { 2 * [ord::dbu_to_microns [$layer getSpacing]] }]
}
create_ndr -name clock_trunk -width $widths -spacing $spacings
foreach net $tree_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

report_taps
