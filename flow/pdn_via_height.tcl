# SUPPLY VIA HEIGHTS
# The deck allows no M4 shape whose vertical width is an even multiple of
# M4's minimum width (M4.W.3). pdngen sizes the M4 of an M4-M5 via to the
# supply bar it lands on: the register files' bars are 0.096 um tall, and
# their GDS is empty, so the via's M4 (via4_5_216_96_2_1) stands alone at
# four times the minimum, 261 markers in the top's last drc.
#
# Each via definition with an M4 bottom of such a height is made one
# minimum width lower, so that its M4 lies inside the bar it lands on: the
# cut rows that fit with the deck's 11 nm enclosure, and the M4 shifted
# half a minimum width so that its edges stay on the 24 nm grid (M4.AUX.1)
# as the bar's do. The via keeps its name; every supply via that uses the
# definition changes with it. No wire or cell moves.
#
# As the POST_PDN_TCL hook it edits the design in memory. With
# PDN_VIA_DB set, it reads that database, edits it and writes it back in
# place (a database whose grid was built before the hook). With
# PDN_VIA_CHECK_ONLY = 1 it only checks, and writes nothing.

namespace eval pdn_via_height {
  variable enclosure_nm 11
}

proc pdn_via_height::run { block } {
  variable enclosure_nm
  set tech [[$block getDataBase] getTech]
  set m4 [$tech findLayer M4]
  set dbu [$tech getDbUnitsPerMicron]
  set min_w [$m4 getWidth]
  set enclosure [expr { round($enclosure_nm * $dbu / 1000.0) }]
  set changed 0
  foreach via [$block getVias] {
    if { [[$via getBottomLayer] getName] ne "M4" || ![$via hasParams] } {
      continue
    }
    set height -1
    foreach box [$via getBoxes] {
      if { [$box getTechLayer] eq $m4 } {
        set height [expr { [$box yMax] - [$box yMin] }]
      }
    }
    if { $height <= 0 || $height % (2 * $min_w) != 0 } {
      continue
    }
    set params [$via getViaParams]
    set new_height [expr { $height - $min_w }]
    set cut [$params getYCutSize]
    set spacing [$params getYCutSpacing]
    set rows [$params getNumCutRows]
    while { $rows > 1 && $rows * $cut + ($rows - 1) * $spacing + 2 * $enclosure > $new_height } {
      incr rows -1
    }
    set array_height [expr { $rows * $cut + ($rows - 1) * $spacing }]
    if { $array_height + 2 * $enclosure > $new_height } {
      utl::warn FLW 1050 "Supply via [$via getName]: no cut row fits in [expr { $new_height / double($dbu) }] um of M4; left as it is."
      continue
    }
    set old_rows [$params getNumCutRows]
    $params setNumCutRows $rows
    $params setYBottomEnclosure [expr { ($new_height - $array_height) / 2 }]
    $params setYBottomOffset [expr { $min_w / 2 }]
    $via setViaParams $params
    set m4_box {}
    foreach box [$via getBoxes] {
      if { [$box getTechLayer] eq $m4 } {
        set m4_box [list [$box yMin] [$box yMax]]
      }
    }
    if { [lindex $m4_box 1] - [lindex $m4_box 0] != $new_height } {
      utl::error FLW 1051 "Supply via [$via getName]: M4 came out as $m4_box, not $new_height dbu tall."
    }
    utl::info FLW 1052 "Supply via [$via getName]: M4 [expr { $height / double($dbu) }] um tall with $old_rows cut rows, now [expr { $new_height / double($dbu) }] um with $rows (M4 from [lindex $m4_box 0] to [lindex $m4_box 1] dbu about its origin)."
    incr changed
  }
  utl::info FLW 1054 "Supply vias: $changed M4-M5 definitions lowered."
}

# Every supply via with an M4 bottom, checked for an M4 of an even multiple
# of the minimum width (an error names the first).
proc pdn_via_height::check { block } {
  set m4 [[[$block getDataBase] getTech] findLayer M4]
  set min_w [$m4 getWidth]
  set uses 0
  foreach net [$block getNets] {
    if { ![$net isSpecial] } {
      continue
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if { ![$sbox isVia] } {
          continue
        }
        set via [$sbox getBlockVia]
        if { $via eq "NULL" || $via eq "" } {
          set via [$sbox getTechVia]
        }
        if { [[$via getBottomLayer] getName] ne "M4" } {
          continue
        }
        foreach box [$via getBoxes] {
          if { [$box getTechLayer] eq $m4 && ([$box yMax] - [$box yMin]) % (2 * $min_w) == 0 } {
            utl::error FLW 1053 "Supply via [$via getName] at ([$sbox xMin], [$sbox yMin]) keeps an M4 of an even multiple of the minimum width."
          }
        }
        incr uses
      }
    }
  }
  utl::info FLW 1055 "Supply vias: $uses with an M4 bottom checked, none with an M4 of an even multiple of the minimum width."
}

if { [info exists ::env(PDN_VIA_DB)] } {
  read_db $::env(PDN_VIA_DB)
}
if { [info exists ::env(PDN_VIA_CHECK_ONLY)] && $::env(PDN_VIA_CHECK_ONLY) } {
  pdn_via_height::check [ord::get_db_block]
} else {
  pdn_via_height::run [ord::get_db_block]
  pdn_via_height::check [ord::get_db_block]
  if { [info exists ::env(PDN_VIA_DB)] } {
    write_db $::env(PDN_VIA_DB)
  }
}
