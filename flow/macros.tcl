# QUERIES

proc um_to_dbu { value } {
  return [expr { round($value * [[ord::get_db_block] getDbUnitsPerMicron]) }]
}

# Instances of a master, in natural order of their hierarchical names
proc instances_of { master_name } {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] == $master_name } {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

proc master_size { master_name } {
  set master [[ord::get_db] findMaster $master_name]
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

# Snap down to the placement site grid
proc snap_to_site { value } {
  set site 0.054
  return [expr { floor($value / $site + 1e-6) * $site }]
}

proc place_fixed_macro { name x y orientation { exact 0 } } {
  set options [expr { $exact ? "-exact" : "" }]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation {*}$options
  set inst [[ord::get_db_block] findInst $name]
  $inst setPlacementStatus FIRM
  utl::info FLW 910 "Placed $name at ([format %.3f $x], [format %.3f $y]) $orientation."
}

# One row of mirrored bank pairs along the north edge of the core, from
# west to east. The left bank of a pair is mirrored (MY) so that its pins
# face the right bank's pins (R0) across a shared channel, and pairs stand
# back to back.
proc place_bank_row { pairs master_name min_channel } {
  lassign [core_box] x0 y0 x1 y1
  lassign [master_size $master_name] width height
  set count [llength $pairs]
  set channel [snap_to_site [expr { ($x1 - $x0 - 2 * $count * $width) / $count }]]
  if { $channel < $min_channel } {
    utl::error FLW 911 "Bank pin channel [format %.3f $channel] um is below $min_channel um: widen the core."
  }
  set y [expr { $y1 - $height }]
  set x $x0
  foreach pair $pairs {
    lassign $pair left right
    place_fixed_macro $left $x $y MY
    set right_x [expr { $x + $width + $channel }]
    place_fixed_macro $right $right_x $y R0
    set x [expr { $right_x + $width }]
  }
  utl::info FLW 912 "Bank pin channels are [format %.3f $channel] um wide."
}
