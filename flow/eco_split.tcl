# SPLITS OF LONG ROUTED WIRES, SOURCED BY flow/eco_route.tcl
#
# repair_design in the physical ECO judges a net that it does not change on
# its extracted wires, but leaves some nets whose routes run down from one
# bank pin channel to the logic strip and up into another: on the top-hat
# partition three 96 um nets, each from a BUFx16f to another, kept 0.38 to
# 0.46 ns of slew at SS (limit 0.32 ns), and one register that stands in a
# pin channel 40 um from its leaf buffer kept 133 ps of clock slew (limit
# 60 ps at TT, where it read 129 ps).
#
# Each signal net with input pins above ECO_SPLIT_SLEW ps of slew gets a
# buffer (ECO_SPLIT_BUFFER) midway between its driver and the centroid of
# those pins, which it then drives. Register clock pins above
# ECO_SPLIT_CLOCK_SLEW ps get a clock buffer (ECO_SPLIT_CLOCK_BUFFER), one
# a leaf net, at the centroid of those registers, so that the long wire
# ends at a buffer's input (limit 320 ps) and not at a clock pin (60 ps). Slews are the worst of
# the loaded corners. The legalisation and routing that follow in
# flow/eco_route.tcl take the new cells like the repairs' own.
proc eco_split_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } { return $iterm }
  }
  return "NULL"
}
proc eco_split_location { iterm } {
  set inst [$iterm getInst]
  set box [$inst getBBox]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }] [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]]
}
proc eco_split { pins buffer label fraction } {
  # pins: STA pins of one net, all inputs
  set block [ord::get_db_block]
  set first [lindex $pins 0]
  set net [[sta::sta_to_db_pin $first] getNet]
  set driver [eco_split_driver $net]
  if { $driver eq "NULL" } {
    utl::warn FLW 982 "ECO split: [$net getName] has no driving cell pin; left as it is."
    return 0
  }
  set sx 0.0
  set sy 0.0
  foreach pin $pins {
    lassign [eco_split_location [sta::sta_to_db_pin $pin]] x y
    set sx [expr { $sx + $x }]
    set sy [expr { $sy + $y }]
  }
  set n [llength $pins]
  lassign [eco_split_location $driver] dx dy
  set x [expr { $dx + $fraction * ($sx / $n - $dx) }]
  set y [expr { $dy + $fraction * ($sy / $n - $dy) }]
  # Without names of its own, insert_buffer crashed (SIGSEGV in makeNewName)
  incr ::eco_split_index
  set inst [insert_buffer -buffer_cell $buffer -load_pins $pins -location [list $x $y] \
    -buffer_name eco_split_$::eco_split_index -net_name eco_split_net_$::eco_split_index]
  utl::info FLW 983 [format "ECO split (%s): %s on %s at (%.1f, %.1f) um drives %s" \
    $label [get_full_name $inst] [$net getName] $x $y [join [lmap pin $pins { get_full_name $pin }] " "]]
  return 1
}

set split_count 0
if { ![info exists ::eco_split_index] } { set ::eco_split_index 0 }
if { [info exists ::env(ECO_SPLIT_SLEW)] && $::env(ECO_SPLIT_SLEW) ne "" } {
  # Signal nets: input pins over the threshold, by net
  set by_net [dict create]
  foreach pin [get_pins -hierarchical * -filter "direction == input"] {
    set net [get_nets -quiet -of_objects $pin]
    if { $net eq "" } { continue }
    set db_net [sta::sta_to_db_net $net]
    if { [$db_net getSigType] ne "SIGNAL" } { continue }
    set slew [get_property $pin slew_max]
    if { $slew > $::env(ECO_SPLIT_SLEW) } {
      dict lappend by_net [get_full_name $net] $pin
    }
  }
  dict for {name pins} $by_net {
    incr split_count [eco_split $pins $::env(ECO_SPLIT_BUFFER) "slew" 0.5]
  }
}
if { [info exists ::env(ECO_SPLIT_CLOCK_SLEW)] && $::env(ECO_SPLIT_CLOCK_SLEW) ne "" } {
  # One buffer a leaf net, for all of its register clock pins over the
  # threshold: one a pin put 27 buffers side by side at the top's ring_clk
  # registers
  set by_net [dict create]
  foreach pin [sta::all_registers -clock_pins] {
    # A partition's clock pin is left to the top's trees: a buffer there
    # would move its whole tree against the others
    if { [[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock] } { continue }
    set slew [get_property $pin slew_max]
    if { $slew > $::env(ECO_SPLIT_CLOCK_SLEW) } {
      dict lappend by_net [get_full_name [get_nets -of_objects $pin]] $pin
    }
  }
  dict for {name pins} $by_net {
    incr split_count [eco_split $pins $::env(ECO_SPLIT_CLOCK_BUFFER) "clock" 1.0]
  }
}
utl::info FLW 984 "ECO split: $split_count buffers inserted."
