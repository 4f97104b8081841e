# CHANNEL BUFFERS
# A net that loads banks in more than one pin channel would have its Steiner
# tree cross the banks between them, where the partition has no horizontal
# routing layer. Each channel's loads get a buffer of their own at the
# channel's mouth, so the net reaches the channels through the logic strip.
set block [ord::get_db_block]
set banks {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "fakeram_256x128" } {
    lappend banks [list [ord::dbu_to_microns [[$inst getBBox] xMin]] $inst]
  }
}
set banks [lsort -real -index 0 $banks]

set channel_of [dict create]
set mouth_of [dict create]
set channel 0
foreach { left right } $banks {
  set left [lindex $left 1]
  set right [lindex $right 1]
  set x0 [ord::dbu_to_microns [[$left getBBox] xMax]]
  set x1 [ord::dbu_to_microns [[$right getBBox] xMin]]
  set y0 [ord::dbu_to_microns [[$left getBBox] yMin]]
  dict set channel_of [$left getName] $channel
  dict set channel_of [$right getName] $channel
  dict set mouth_of $channel [list [expr { ($x0 + $x1) / 2.0 }] [expr { $y0 - 3.0 }]]
  incr channel
}

set buffers {}
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net getSigType] != "SIGNAL" } {
    continue
  }
  set loads [dict create]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { ![$iterm isInputSignal] || ![dict exists $channel_of [$inst getName]] } {
      continue
    }
    dict lappend loads [dict get $channel_of [$inst getName]] \
      "[$inst getName]/[[$iterm getMTerm] getName]"
  }
  if { [dict size $loads] < 2 } {
    continue
  }
  foreach channel [dict keys $loads] {
    lappend buffers [insert_buffer -buffer_cell BUFx4_ASAP7_75t_R \
      -load_pins [lmap name [dict get $loads $channel] { sta::find_pin $name }] \
      -location [dict get $mouth_of $channel] -buffer_name channel_buffer]
  }
}

# A partition without such nets gets none (the stage: its banks' loads each
# lie in one channel)
if { [llength $buffers] == 0 } {
  utl::info FLW 931 "No net loads banks in more than one pin channel."
} else {
  utl::info FLW 930 "Inserted [llength $buffers] channel buffers, first [get_full_name [lindex $buffers 0]]."
}
