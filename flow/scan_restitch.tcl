# SCAN CHAINS BY CLOCK LEAF
# Stitched by location before the tree, a chain joins neighbours that the
# tree then clocks from different leaves. Each such step is a shift path
# from QN straight to SI whose hold at FF the spread of the leaves decides:
# in the stage's first tree run 10,139 of the hold buffers drove an SI pin.
# Here each chain is stitched again, with the tree in place: the flops of
# one leaf net follow each other (nearest first), and the leaves follow a
# snake through 10 um bands of the core. Only the steps between leaves then
# see the tree's spread. The chain-end rule is that of the first stitch.
source $::env(FLOW_DIR)/scan_lib.tcl

# Buffers that fed an SI pin and now feed nothing go, back to the flop
proc remove_unloaded_buffers { nets } {
  set removed 0
  while { [llength $nets] > 0 } {
    set next {}
    foreach net $nets {
      if { [llength [$net getBTerms]] > 0 } {
        continue
      }
      set driver "NULL"
      set loads 0
      foreach iterm [$net getITerms] {
        if { [$iterm isOutputSignal] } {
          set driver $iterm
        } else {
          incr loads
        }
      }
      if { $loads > 0 || $driver == "NULL" } {
        continue
      }
      set inst [$driver getInst]
      if { ![regexp {^(BUF|HB)} [[$inst getMaster] getName]] } {
        continue
      }
      set input [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
      if { $input != "NULL" } {
        lappend next $input
      }
    }
    set nets $next
  }
  return $removed
}

proc order_by_leaf { flops band } {
  set leaves [dict create]
  foreach inst $flops {
    dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set keyed {}
  dict for { leaf members } $leaves {
    set sum_x 0
    set sum_y 0
    foreach inst $members {
      lassign [inst_centre $inst] x y
      set sum_x [expr { $sum_x + $x }]
      set sum_y [expr { $sum_y + $y }]
    }
    set x [expr { $sum_x / [llength $members] }]
    set y [expr { $sum_y / [llength $members] }]
    set row [expr { $y / $band }]
    lappend keyed [list $row [expr { $row % 2 == 0 ? $x : -$x }] $leaf]
  }
  set ordered {}
  set here ""
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    set members [dict get $leaves [lindex $item 2]]
    if { $here eq "" } {
      set here [inst_centre [lindex $members 0]]
    }
    while { [llength $members] > 0 } {
      lassign $here here_x here_y
      set best 0
      set best_distance ""
      set index 0
      foreach inst $members {
        lassign [inst_centre $inst] x y
        set distance [expr { abs($x - $here_x) + abs($y - $here_y) }]
        if { $best_distance eq "" || $distance < $best_distance } {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      set inst [lindex $members $best]
      lappend ordered $inst
      set here [inst_centre $inst]
      set members [lreplace $members $best $best]
    }
  }
  utl::info FLW 943 "[llength $ordered] flops on [dict size $leaves] clock leaves."
  return $ordered
}

set block [ord::get_db_block]
set band [expr { 10 * [$block getDbUnitsPerMicron] }]
set domains [dict create clk {} ring_clk {}]
foreach inst [$block getInsts] {
  if { ![regexp {^SDFH} [[$inst getMaster] getName]] } {
    continue
  }
  set root [clock_root_port [$inst findITerm CLK]]
  if { ![dict exists $domains $root] } {
    utl::error FLW 942 "Scan flop [$inst getName] is clocked from '$root', not clk or ring_clk."
  }
  dict lappend domains $root $inst
}
foreach { root scan_in scan_out } { clk {scan_in[0]} {scan_out[0]} ring_clk {scan_in[1]} {scan_out[1]} } {
  set flops [dict get $domains $root]
  set old_nets {}
  foreach inst $flops {
    set net [[$inst findITerm SI] getNet]
    if { $net != "NULL" } {
      lappend old_nets $net
    }
  }
  set ordered [end_on_reset [order_by_leaf $flops $band]]
  connect_chain $ordered $scan_in $scan_out
  set removed [remove_unloaded_buffers [lsort -unique $old_nets]]
  utl::info FLW 944 "Chain $scan_in stitched by clock leaf; $removed buffers that fed only SI pins removed."
}
