source $::env(FLOW_DIR)/pins.tcl
source $::env(FLOW_DIR)/macros.tcl

# PARTITIONS
# The top-hat partition stands at the west end and the stages follow east
# in cascade order, all in R0 so that each link runs straight across its
# channel. Partition origins lie on the 0.048 um grid of M4 and M5, so the
# partitions' pins stay on the top's tracks.
set channel $::env(TOP_CHANNEL)
set tophat [instances_of morph_tophat]
set stages [instances_of morph_stage]
if { [llength $tophat] != 1 || [llength $stages] != 4 } {
  utl::error FLW 923 "Expected one top-hat partition and four stages, found\
    [llength $tophat] and [llength $stages]."
}
set x [on_pin_grid $channel]
set y [on_pin_grid $channel]
foreach name [concat $tophat $stages] {
  place_fixed_macro $name $x $y R0 1
  set inst [[ord::get_db_block] findInst $name]
  set x [on_pin_grid [expr { [ord::dbu_to_microns [[$inst getBBox] xMax]] + $channel }]]
}

