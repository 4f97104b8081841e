# CHANNEL STRAYS
# Banks stand in pairs round a pin channel, and M1 to M4 are blocked over
# them while M5 runs vertical, so no net can cross a bank row horizontally.
# A net with pins in two channels must go down into the logic strip and up
# again, and the global router, whose first Steiner trees cross the banks,
# did not always find that detour: the stage's build with 217 such nets
# (read-mux selects and gates standing in another bank's channel, and
# 2-pin nets from one channel to the next) was left with 4,201 congested
# cells over input banks 1 and 2 after 20 rounds. Every movable cell that
# stands in a channel and shares a net with pins in another channel moves
# down into the strip, just below its own channel's mouth; the legaliser
# then finds it a site. Bank pins count in their pair's channel.
proc channel_strays { { depth 0.5 } } {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set banks {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] == "fakeram_256x128" } {
      lappend banks [list [[$inst getBBox] xMin] $inst]
    }
  }
  if { [llength $banks] < 2 } {
    utl::info FLW 932 "No bank pairs, no channel strays."
    return 0
  }
  set banks [lsort -integer -index 0 $banks]
  set channels {}
  set bank_channel [dict create]
  set index 0
  foreach { left right } $banks {
    set left [lindex $left 1]
    set right [lindex $right 1]
    lappend channels [list [[$left getBBox] xMax] [[$right getBBox] xMin] \
      [expr { min([[$left getBBox] yMin], [[$right getBBox] yMin]) }]]
    dict set bank_channel [$left getName] $index
    dict set bank_channel [$right getName] $index
    incr index
  }
  # The channel that a point stands in, or -1 in the strip
  set channel_at [list apply { { channels x y } {
    set index 0
    foreach channel $channels {
      lassign $channel x0 x1 y0
      if { $x > $x0 && $x < $x1 && $y >= $y0 } {
        return $index
      }
      incr index
    }
    return -1
  } } $channels]

  set strays [dict create]
  set nets 0
  foreach net [$block getNets] {
    if { [$net isSpecial] || [$net getSigType] != "SIGNAL" } {
      continue
    }
    set seen [dict create]
    set movable {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [dict exists $bank_channel [$inst getName]] } {
        dict set seen [dict get $bank_channel [$inst getName]] 1
        continue
      }
      if { [[$inst getMaster] isBlock] } {
        continue
      }
      lassign [$inst getLocation] x y
      set channel [{*}$channel_at $x $y]
      if { $channel >= 0 } {
        dict set seen $channel 1
        if { ![$inst isFixed] } {
          lappend movable [list $inst $channel]
        }
      }
    }
    if { [dict size $seen] < 2 } {
      continue
    }
    incr nets
    foreach item $movable {
      lassign $item inst channel
      dict set strays [$inst getName] $item
    }
  }
  dict for { name item } $strays {
    lassign $item inst channel
    lassign [lindex $channels $channel] x0 x1 y0
    lassign [$inst getLocation] x y
    set height [[$inst getMaster] getHeight]
    $inst setLocation $x [expr { $y0 - $height - round($depth * $micron) }]
    $inst setPlacementStatus PLACED
  }
  utl::info FLW 933 "$nets nets join two bank channels; [dict size $strays] cells moved from the channels\
    into the strip."
  return [dict size $strays]
}
# The legaliser puts some of them back into the channels where the rows
# below a mouth are full, so each later pass sets them deeper.
proc channel_strays_legal { passes } {
  for { set pass 0 } { $pass < $passes } { incr pass } {
    if { [channel_strays [expr { 0.5 + 2.0 * $pass }]] == 0 } {
      return
    }
    detailed_placement
  }
  set left [channel_strays]
  if { $left > 0 } {
    detailed_placement
    utl::warn FLW 934 "$left cells still join two bank channels after $passes passes."
  }
}

# CHANNEL REGISTERS
# The delay's bank registers stand in the pin channels beside the bank pins
# that they drive, up to 80 um above the strip. The tree builder then put
# its root and first level in a channel, and their wires up and back down
# made one branch of the tree mostly wire, so arrivals on it moved apart
# from the mean between SS and FF (the top-hat partition's stream inputs
# lost their hold and setup window). Every register in a channel moves into
# the strip below its channel's mouth before the tree; the legaliser places it.
proc channel_registers { { depth 0.5 } } {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set banks {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] == "fakeram_256x128" } {
      lappend banks [list [[$inst getBBox] xMin] $inst]
    }
  }
  set banks [lsort -integer -index 0 $banks]
  set moved 0
  foreach { left right } $banks {
    set left [lindex $left 1]
    set right [lindex $right 1]
    set x0 [[$left getBBox] xMax]
    set x1 [[$right getBBox] xMin]
    set y0 [expr { min([[$left getBBox] yMin], [[$right getBBox] yMin]) }]
    foreach inst [$block getInsts] {
      set master [[$inst getMaster] getName]
      if { [$inst isFixed] || !([string match *DFF* $master] || [string match SDF* $master]) } {
        continue
      }
      lassign [$inst getLocation] x y
      if { $x > $x0 && $x < $x1 && $y >= $y0 } {
        $inst setLocation $x [expr { $y0 - [[$inst getMaster] getHeight] - round($depth * $micron) }]
        $inst setPlacementStatus PLACED
        incr moved
      }
    }
  }
  utl::info FLW 1060 "$moved registers moved from the bank channels into the strip."
  return $moved
}
