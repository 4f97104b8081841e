# SHARED PIN HEIGHTS
# Partitions that abut in the top use the same offsets for a link or ring
# bus, so its wires run straight across the channel. All of them fit below
# the bank row of the top-hat partition, the lower of the two.

set ::pin_pitch 0.24
set ::return_base 2.0
set ::link_base 12.12
set ::ring_base 22.24

# Largest multiple of the M4 and M5 pitch at or below a value
proc on_pin_grid { value } {
  set grid 0.048
  return [expr { floor($value / $grid + 1e-6) * $grid }]
}

proc die_box { } {
  set die [[ord::get_db_block] getDieArea]
  return [list [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
    [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
}

proc core_box { } {
  set core [[ord::get_db_block] getCoreArea]
  return [list [ord::dbu_to_microns [$core xMin]] [ord::dbu_to_microns [$core yMin]] \
    [ord::dbu_to_microns [$core xMax]] [ord::dbu_to_microns [$core yMax]]]
}

# Port names matching a pattern, bits in index order
proc port_bits { pattern } {
  set names {}
  foreach port [get_ports -quiet $pattern] {
    lappend names [get_full_name $port]
  }
  if { [llength $names] == 0 } {
    utl::error FLW 901 "No port matches $pattern."
  }
  return [lsort -dictionary $names]
}

# Link bus in a fixed order: data bits, then last, pad, mark, valid, credit
proc link_ports { prefix } {
  set names [port_bits ${prefix}_data*]
  foreach field { last pad mark valid credit } {
    lappend names {*}[port_bits ${prefix}_$field]
  }
  return $names
}

proc ring_ports { prefix } {
  return [concat [port_bits ${prefix}_valid] [port_bits ${prefix}_data*]]
}

# West and east pins are on M4, south and north pins on M5. Positions are
# offsets from the die's lower left corner.
proc place_edge_pins { names side start { pitch "" } } {
  if { $pitch == "" } {
    set pitch $::pin_pitch
  }
  lassign [die_box] x0 y0 x1 y1
  set position $start
  foreach name $names {
    switch $side {
      west { place_pin -pin_name $name -layer M4 -location [list $x0 [expr { $y0 + $position }]] -force_to_die_boundary }
      east { place_pin -pin_name $name -layer M4 -location [list $x1 [expr { $y0 + $position }]] -force_to_die_boundary }
      south { place_pin -pin_name $name -layer M5 -location [list [expr { $x0 + $position }] $y0] -force_to_die_boundary }
      north { place_pin -pin_name $name -layer M5 -location [list [expr { $x0 + $position }] $y1] -force_to_die_boundary }
      default { utl::error FLW 902 "Unknown side $side." }
    }
    set position [expr { $position + $pitch }]
  }
  return $position
}

# Pins centred on a point of an edge
proc place_centred_pins { names side centre { pitch "" } } {
  if { $pitch == "" } {
    set pitch $::pin_pitch
  }
  set start [expr { $centre - $pitch * ([llength $names] - 1) / 2.0 }]
  return [place_edge_pins $names $side $start $pitch]
}

proc check_all_pins_placed { } {
  set missing {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if { [$bterm getSigType] == "POWER" || [$bterm getSigType] == "GROUND" } {
      continue
    }
    if { [$bterm getFirstPinPlacementStatus] in { NONE UNPLACED } } {
      lappend missing [$bterm getName]
    }
  }
  if { [llength $missing] > 0 } {
    utl::error FLW 903 "Pins without a place: [join $missing { }]"
  }
}
