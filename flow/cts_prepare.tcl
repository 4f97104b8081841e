# CHANNEL REGISTERS
if { $::env(CTS_STRIP_REGISTERS) } {
  source $::env(FLOW_DIR)/channel_strays.tcl
  if { [channel_registers] > 0 } {
    set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
      -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
    detailed_placement
    check_placement
    set left [channel_registers]
    if { $left > 0 } {
      detailed_placement
      utl::warn FLW 1061 "$left registers stood in the bank channels again after legalisation."
    }
  }
}

# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um. The tree is routed on M5, which has 19.
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# The tree builder would give the SRAMs a macro tree of their own, clocked well apart from the
# registers. Their clock pins stay off the tree here, and cts_repair.tcl hangs them on it.
set sram_clock_pins [get_pins -of_objects [get_cells -filter "ref_name =~ fake*"] -filter "is_clock"]
foreach pin $sram_clock_pins {
  disconnect_pin [get_nets -of_objects $pin] $pin
}
puts "SRAM clock pins held off the tree: [llength $sram_clock_pins]"

# CLOCK GATE CLUSTERS
# A register file built of flops has one gate an entry, and each entry's
# bits spread over the whole file, so global placement puts every gate at
# the same centroid: in the stage, 30 of a row's 32 forward-entry gates and
# their branch roots stood in 5 x 4 um at (122, 8) um, where the global
# router counted 208 wires on gcell edges of 17 to 21 tracks, and the
# detailed router's last violations gathered. Gates closer than
# CTS_GATE_SPREAD um to one another, in groups of six or more, go onto a
# square grid of that pitch round their centroid (0 leaves them).
if { [info exists ::env(CTS_GATE_SPREAD)] && $::env(CTS_GATE_SPREAD) > 0 } {
  set pitch $::env(CTS_GATE_SPREAD)
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set gates {}
  foreach inst [$block getInsts] {
    if { [string match ICG* [[$inst getMaster] getName]] && ![$inst isFixed] } {
      lappend gates $inst
    }
  }
  # Groups by single linkage within the pitch
  set count [llength $gates]
  for { set i 0 } { $i < $count } { incr i } { set group($i) $i }
  proc gate_group_root { index } {
    upvar group group
    while { $group($index) != $index } { set index $group($index) }
    return $index
  }
  set reach [expr { $pitch * $micron }]
  for { set i 0 } { $i < $count } { incr i } {
    lassign [[lindex $gates $i] getLocation] xi yi
    for { set j [expr { $i + 1 }] } { $j < $count } { incr j } {
      lassign [[lindex $gates $j] getLocation] xj yj
      if { abs($xi - $xj) < $reach && abs($yi - $yj) < $reach } {
        set a [gate_group_root $i]
        set b [gate_group_root $j]
        if { $a != $b } { set group($a) $b }
      }
    }
  }
  set members [dict create]
  for { set i 0 } { $i < $count } { incr i } {
    dict lappend members [gate_group_root $i] [lindex $gates $i]
  }
  set spread 0
  set groups 0
  dict for { root insts } $members {
    set size [llength $insts]
    if { $size < 6 } { continue }
    incr groups
    set sum_x 0
    set sum_y 0
    set ordered {}
    foreach inst $insts {
      lassign [$inst getLocation] x y
      set sum_x [expr { $sum_x + $x }]
      set sum_y [expr { $sum_y + $y }]
      lappend ordered [list $y $x $inst]
    }
    set centre_x [expr { $sum_x / double($size) }]
    set centre_y [expr { $sum_y / double($size) }]
    set side [expr { int(ceil(sqrt($size))) }]
    set index 0
    foreach item [lsort -real -index 0 [lsort -real -index 1 $ordered]] {
      set inst [lindex $item 2]
      set column [expr { $index % $side }]
      set row [expr { $index / $side }]
      set x [expr { round($centre_x + ($column - ($side - 1) / 2.0) * $reach) }]
      set y [expr { round($centre_y + ($row - ($side - 1) / 2.0) * $reach) }]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr index
      incr spread
    }
  }
  set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  detailed_placement
  puts "Clock gates spread on a $pitch um grid: $spread in $groups groups"
}

# CLOCK GATES
# The tree builder moves each clock gate to the root of its gated branch. In
# the stage that took ten gates from the logic strip into the bank pin
# channels (chord 1's u_gate_buffer_b from y = 57 to 98 um), where the leaf
# that drives them must reach round the banks: 489 um of global route for
# 80 um between its pins, and 230 ps of wire delay at SS. The gates keep
# their placed locations (FIRM), and legalisation still may move them.
set gates 0
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] && [$inst getPlacementStatus] == "PLACED" } {
    $inst setPlacementStatus FIRM
    incr gates
  }
}
puts "Clock gates held in place: $gates"
