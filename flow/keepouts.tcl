source $::env(FLOW_DIR)/pins.tcl

# The keep-out round each macro is the row halo that tapcell cuts, made a
# placement blockage as well, because global placement does not see the
# halo. It goes in after the macro placer, which counts blockages as lost
# area.
set halo_x $::env(MACRO_ROWS_HALO_X)
set halo_y $::env(MACRO_ROWS_HALO_Y)
lassign [core_box] core_x0 core_y0 core_x1 core_y1
foreach inst [[ord::get_db_block] getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  lassign [list [ord::dbu_to_microns [[$inst getBBox] xMin]] [ord::dbu_to_microns [[$inst getBBox] yMin]] \
    [ord::dbu_to_microns [[$inst getBBox] xMax]] [ord::dbu_to_microns [[$inst getBBox] yMax]]] x0 y0 x1 y1
  create_blockage -region [list [expr { max($core_x0, $x0 - $halo_x) }] [expr { max($core_y0, $y0 - $halo_y) }] \
    [expr { min($core_x1, $x1 + $halo_x) }] [expr { min($core_y1, $y1 + $halo_y) }]]
}

# PIN CHANNELS
# A channel between two facing banks has no horizontal routing layer of the
# partition above it except where banks are absent, so logic that the placer
# packs deep into a channel must reach the rest through the channel's
# vertical tracks. A partial blockage keeps room there for the pins' own
# registers and sends the rest to the logic strip.
set channel_density $::env(CHANNEL_DENSITY)
set banks {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getName] == "fakeram_256x128" } {
    lappend banks [list [ord::dbu_to_microns [[$inst getBBox] xMin]] $inst]
  }
}
set banks [lsort -real -index 0 $banks]
foreach { left right } $banks {
  set left [lindex $left 1]
  set right [lindex $right 1]
  if { [$left getOrient] != "MY" || [$right getOrient] != "R0" } {
    continue
  }
  set x0 [expr { [ord::dbu_to_microns [[$left getBBox] xMax]] + $halo_x }]
  set x1 [expr { [ord::dbu_to_microns [[$right getBBox] xMin]] - $halo_x }]
  set y0 [ord::dbu_to_microns [[$left getBBox] yMin]]
  set y1 [expr { min($core_y1, [ord::dbu_to_microns [[$left getBBox] yMax]]) }]
  create_blockage -region [list $x0 $y0 $x1 $y1] -max_density $channel_density
}

# CHANNEL MOUTHS
# Every net of a channel's pins leaves it at its mouth, at the banks' lower
# edge, and turns there toward the logic. In the stage's first routed run the
# cells packed under the input banks' mouths (1,864 in 25 x 18 um) left the
# turning wires no room: global routing overflowed in the banks' corner
# cells, and 208 of the last 237 detailed-routing violations lay there. A
# partial blockage under each mouth, reaching past the channel on both
# sides, keeps the placement there sparse. MOUTH_DENSITY 0 leaves it out.
set mouth_density [expr { [info exists ::env(MOUTH_DENSITY)] ? $::env(MOUTH_DENSITY) : 0 }]
set mouth_depth [expr { [info exists ::env(MOUTH_DEPTH)] ? $::env(MOUTH_DEPTH) : 18.0 }]
set mouth_reach [expr { [info exists ::env(MOUTH_REACH)] ? $::env(MOUTH_REACH) : 10.0 }]
if { $mouth_density > 0 } {
  foreach { left right } $banks {
    set left [lindex $left 1]
    set right [lindex $right 1]
    if { [$left getOrient] != "MY" || [$right getOrient] != "R0" } {
      continue
    }
    set x0 [expr { max($core_x0, [ord::dbu_to_microns [[$left getBBox] xMax]] + $halo_x - $mouth_reach) }]
    set x1 [expr { min($core_x1, [ord::dbu_to_microns [[$right getBBox] xMin]] - $halo_x + $mouth_reach) }]
    set y1 [expr { [ord::dbu_to_microns [[$left getBBox] yMin]] - $halo_y }]
    set y0 [expr { max($core_y0, $y1 - $mouth_depth) }]
    create_blockage -region [list $x0 $y0 $x1 $y1] -max_density $mouth_density
    utl::info FLW 950 [format "Channel mouth %.1f %.1f %.1f %.1f at %d%% density" $x0 $y0 $x1 $y1 $mouth_density]
  }
}
