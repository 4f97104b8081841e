# SUPPLY NETS
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}

# CORE GRID
# Rails on M1 and M2, straps on M5. The straps are the partition's supply
# pins, where the top lands its via stacks. Their width and pitch come from
# the partition's configuration (PDN_STRAP_WIDTH, PDN_STRAP_PITCH).
set strap_width [expr { [info exists ::env(PDN_STRAP_WIDTH)] ? $::env(PDN_STRAP_WIDTH) : 0.12 }]
set strap_pitch [expr { [info exists ::env(PDN_STRAP_PITCH)] ? $::env(PDN_STRAP_PITCH) : 5.4 }]
define_pdn_grid -name {core} -voltage_domains {CORE} -pins {M5}
add_pdn_stripe -grid {core} -layer {M1} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {core} -layer {M2} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {core} -layer {M5} -width $strap_width -spacing {0.072} -pitch $strap_pitch -offset {0.3} \
  -extend_to_boundary
# Masters named in PDN_DENSE_MASTERS get more strap pairs between the
# regular ones wherever a pair lies over an instance: PDN_DENSE_SPLIT - 1
# pairs a pitch (one, half a pitch from the regular ones, by default), of
# PDN_DENSE_WIDTH, so that their supply bars meet straps at a finer pitch.
# These straps are pins too.
if { [info exists ::env(PDN_DENSE_MASTERS)] } {
  set dense_width [expr { [info exists ::env(PDN_DENSE_WIDTH)] ? $::env(PDN_DENSE_WIDTH) : $strap_width }]
  set split [expr { [info exists ::env(PDN_DENSE_SPLIT)] ? $::env(PDN_DENSE_SPLIT) : 2 }]
  set core_x0 [ord::dbu_to_microns [[[ord::get_db_block] getCoreArea] xMin]]
  set pair [expr { 2 * $dense_width + 0.072 }]
  set offsets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [lsearch -exact $::env(PDN_DENSE_MASTERS) [[$inst getMaster] getName]] < 0 } {
      continue
    }
    set x0 [ord::dbu_to_microns [[$inst getBBox] xMin]]
    set x1 [ord::dbu_to_microns [[$inst getBBox] xMax]]
    for { set k 0 } { $core_x0 + 0.3 + $k * $strap_pitch < $x1 } { incr k } {
      for { set j 1 } { $j < $split } { incr j } {
        set offset [format %.3f [expr { 0.3 + ($k + double($j) / $split) * $strap_pitch }]]
        set left [expr { $core_x0 + $offset - $dense_width / 2.0 }]
        if { $left >= $x0 && $left + $pair <= $x1 && [lsearch -exact $offsets $offset] < 0 } {
          lappend offsets $offset
        }
      }
    }
  }
  foreach offset $offsets {
    add_pdn_stripe -grid {core} -layer {M5} -width $dense_width -spacing {0.072} -pitch $strap_pitch \
      -offset $offset -number_of_straps 1 -extend_to_boundary
  }
  puts "Dense strap pairs at core offsets: $offsets"
}
add_pdn_connect -grid {core} -layers {M1 M2}
# At most three cuts in a row in each rail stack: under 0.216 um straps the
# default arrays had six cuts on V2 and four on V3, which block more of the
# M3 tracks that the stage's router needs (its passes ran twice as slow as
# with 0.12 um straps). The own IR estimate read the same drop either way.
add_pdn_connect -grid {core} -layers {M2 M5} -max_columns 3

# MACRO GRIDS
# Bank and register file supplies are M4 bars across the macro, joined to
# the M5 straps that pass over it.
define_pdn_grid -name {macros} -voltage_domains {CORE} -macro -default \
  -orient {R0 R180 MX MY} -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid {macros} -layers {M4 M5}
