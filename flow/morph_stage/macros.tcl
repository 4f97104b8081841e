source $::env(FLOW_DIR)/pins.tcl
source $::env(FLOW_DIR)/macros.tcl

# BANKS
# Each chord owns two extrema banks, and the four input banks serve every
# chord. The input pairs sit in the middle of the row, half of the chords'
# pairs on either side, so each chord's logic lies below its own pair.
set banks [instances_of fakeram_256x128]
set input_banks [lsearch -all -inline -regexp -nocase $banks {input}]
set extrema_banks [lsearch -all -inline -regexp -nocase $banks {extrema}]
set chords [expr { [llength $extrema_banks] / 2 }]
if { [llength $input_banks] != 4 || [llength $extrema_banks] != 2 * $chords
  || [llength $banks] != 4 + 2 * $chords } {
  utl::error FLW 920 "Expected 4 input banks and 2 extrema banks a chord, found\
    [llength $input_banks] input and [llength $extrema_banks] extrema of [llength $banks]."
}

set west_chords [expr { $chords / 2 }]
set pairs {}
for { set chord 0 } { $chord < $west_chords } { incr chord } {
  lappend pairs [lrange $extrema_banks [expr { 2 * $chord }] [expr { 2 * $chord + 1 }]]
}
lappend pairs [lrange $input_banks 0 1] [lrange $input_banks 2 3]
for { set chord $west_chords } { $chord < $chords } { incr chord } {
  lappend pairs [lrange $extrema_banks [expr { 2 * $chord }] [expr { 2 * $chord + 1 }]]
}
place_bank_row $pairs fakeram_256x128 16.0

# REGISTER FILES
# One a chord, in the south half of the logic strip under its chord's pair
set files [instances_of fakeregfile_32x46]
if { [llength $files] != $chords } {
  utl::error FLW 921 "Expected $chords register files, found [llength $files]."
}
lassign [core_box] x0 y0 x1 y1
lassign [master_size fakeregfile_32x46] file_width file_height
set chord_pairs [concat [lrange $pairs 0 [expr { $west_chords - 1 }]] [lrange $pairs [expr { $west_chords + 2 }] end]]
foreach file $files pair $chord_pairs {
  set left [[ord::get_db_block] findInst [lindex $pair 0]]
  set right [[ord::get_db_block] findInst [lindex $pair 1]]
  set centre [expr { ([ord::dbu_to_microns [[$left getBBox] xMin]] + [ord::dbu_to_microns [[$right getBBox] xMax]]) / 2.0 }]
  place_fixed_macro $file [snap_to_site [expr { $centre - $file_width / 2.0 }]] [expr { $y0 + 6.0 }] R0
}
