# LEAF BALANCE
# The tree builder balances its levels, not their delays. In the top-hat
# partition's first tree, ten leaves round the stream ports clocked their
# registers 41 to 49 ps after the mean of clk's registers at SS, and
# sign-off holds port registers within 44.4 ps of that mean; the input hold
# misses at FF came from the same lateness. Here each leaf of clk whose
# registers' mean arrival lies more than LEAF_BALANCE_PS from the mean of
# all clk registers has its buffer's input moved to the tree net that brings
# it nearest the mean: a net of an earlier level for a late leaf, of a later
# one for an early leaf, within LEAF_BALANCE_REACH um. A move whose old net
# would be left without a load is not made. Three rounds, each timed anew.
# Arrivals are the slow corner's late ones. Only buffers whose input traces
# back to the clk port count, as leaf or as new driver: the ring_clk tree and
# branches below clock gates keep their nets.
source $::env(FLOW_DIR)/scan_lib.tcl

# Tree buffers of clk: named for clk, not for ring_clk, fed from the clk port
proc clk_tree_buffers { pattern } {
  set buffers {}
  foreach buffer [get_cells $pattern] {
    set name [get_name $buffer]
    if { [string match *ring_clk $name] } {
      continue
    }
    set inst [sta::sta_to_db_inst $buffer]
    if { [clock_root_port [$inst findITerm A]] ne "clk" } {
      continue
    }
    lappend buffers $buffer
  }
  return $buffers
}

proc leaf_sink_mean { buffer } {
  set output [get_pins -of_objects $buffer -filter "direction == output"]
  set sum 0.0
  set count 0
  foreach pin [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
    if { [get_property $pin is_clock] } {
      set sum [expr { $sum + [get_property $pin arrival_max_rise] }]
      incr count
    }
  }
  if { $count == 0 } {
    return ""
  }
  return [list [expr { $sum / $count }] $count]
}

proc balance_leaves { threshold reach } {
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  set leaves {}
  set sum 0.0
  set count 0
  foreach buffer [clk_tree_buffers clkbuf_leaf_*_clk] {
    set mean [leaf_sink_mean $buffer]
    if { $mean eq "" } {
      continue
    }
    lassign $mean leaf_mean leaf_count
    lappend leaves [list $buffer $leaf_mean]
    set sum [expr { $sum + $leaf_mean * $leaf_count }]
    incr count $leaf_count
  }
  set target [expr { $sum / $count }]

  # Every output net of the tree's buffers above the leaves may feed a leaf
  set drivers {}
  foreach buffer [clk_tree_buffers clkbuf_*_clk] {
    if { [string match clkbuf_leaf_* [get_name $buffer]] } {
      continue
    }
    set output [get_pins -of_objects $buffer -filter "direction == output"]
    lassign [[sta::sta_to_db_inst $buffer] getLocation] x y
    lappend drivers [list [get_nets -of_objects $output] [get_property $output arrival_max_rise] \
      [expr { $x / double($micron) }] [expr { $y / double($micron) }]]
  }

  set moved 0
  set worst 0.0
  foreach leaf $leaves {
    lassign $leaf buffer leaf_mean
    set offset [expr { $leaf_mean - $target }]
    set worst [expr { max($worst, abs($offset)) }]
    if { abs($offset) <= $threshold } {
      continue
    }
    set input [get_pins -of_objects $buffer -filter "direction == input"]
    set old_net [get_nets -of_objects $input]
    if { [llength [get_pins -of_objects $old_net -filter "direction == input"]] < 2 } {
      continue
    }
    set wanted [expr { [get_property $input arrival_max_rise] - $offset }]
    lassign [[sta::sta_to_db_inst $buffer] getLocation] x y
    set x [expr { $x / double($micron) }]
    set y [expr { $y / double($micron) }]
    set best {}
    foreach driver $drivers {
      lassign $driver net arrival driver_x driver_y
      if { [get_full_name $net] eq [get_full_name $old_net] } {
        continue
      }
      set distance [expr { abs($driver_x - $x) + abs($driver_y - $y) }]
      if { $distance > $reach } {
        continue
      }
      # The wire from the net's driver adds about 0.004 ps per square micron at SS
      set cost [expr { abs($arrival + 0.004 * $distance ** 2 - $wanted) + 0.2 * $distance }]
      if { $best eq "" || $cost < [lindex $best 0] } {
        set best [list $cost $net $arrival $distance]
      }
    }
    if { $best eq "" } {
      continue
    }
    lassign $best cost net arrival distance
    # Only a move that brings the leaf at least half-way is made
    if { abs($arrival + 0.004 * $distance ** 2 - $wanted) > abs($offset) / 2.0 } {
      continue
    }
    disconnect_pin $old_net $input
    connect_pin $net $input
    incr moved
  }
  puts [format "Leaf balance: mean %.1f ps, worst leaf %.1f ps from it, %d leaves moved" $target $worst $moved]
  return $moved
}

set roots_before [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match clkbuf_* [$inst getName]] } {
    dict set roots_before [$inst getName] [clock_root_port [$inst findITerm A]]
  }
}
set threshold $::env(LEAF_BALANCE_PS)
set reach $::env(LEAF_BALANCE_REACH)
for { set round 0 } { $round < 3 } { incr round } {
  if { [balance_leaves $threshold $reach] == 0 } {
    break
  }
  estimate_parasitics -placement
}

# Every buffer of the trees still traces back to the port that it did
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if { [dict exists $roots_before $name] && [clock_root_port [$inst findITerm A]] ne [dict get $roots_before $name] } {
    utl::error FLW 951 "Clock buffer $name traces back to '[clock_root_port [$inst findITerm A]]'\
      after the leaf balance, to '[dict get $roots_before $name]' before."
  }
}
