# HELPERS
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
  # A buffer near the driver, against the spread of the pins, only adds a
  # stage: in the top's second physical ECO, one on the test_mode net, whose
  # four partition pins span 1.2 mm round the first pass's split buffer,
  # took the slew at those pins from 0.301 to 0.397 ns at SS
  set xs {}
  set ys {}
  foreach pin $pins {
    lassign [eco_split_location [sta::sta_to_db_pin $pin]] x y
    lappend xs $x
    lappend ys $y
  }
  set spread [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  set reach [expr { abs($sx / $n - $dx) + abs($sy / $n - $dy) }]
  if { $reach < 10.0 || $reach < 0.25 * $spread } {
    utl::info FLW 985 [format "ECO split (%s): %s left as it is; its driver stands %.1f um from the pins' centre, which spread over %.1f um." \
      $label [$net getName] $reach $spread]
    return 0
  }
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

# SIGNAL NETS
# A buffer midway between the driver and the pins over ECO_SPLIT_SLEW,
# which repair_design leaves where the routed wire runs down from one bank
# pin channel to the logic strip and up into another
set split_count 0
if { ![info exists ::eco_split_index] } { set ::eco_split_index 0 }
if { [info exists ::env(ECO_SPLIT_SLEW)] && $::env(ECO_SPLIT_SLEW) ne "" } {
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
# CLOCK SINKS
# One buffer a leaf net, at the centroid of its register clock pins over
# ECO_SPLIT_CLOCK_SLEW, so that the long wire ends at a buffer input
if { [info exists ::env(ECO_SPLIT_CLOCK_SLEW)] && $::env(ECO_SPLIT_CLOCK_SLEW) ne "" } {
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
