source $::env(SCRIPTS_DIR)/util.tcl

read_db $::env(FLOORPLAN_CHECK_DB)
set block [ord::get_db_block]
set design [$block getName]
set failures {}

proc fail { message } {
  global failures
  lappend failures $message
  puts "FAIL: $message"
}

proc um { dbu } {
  return [ord::dbu_to_microns $dbu]
}

proc box_um { box } {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# TARGETS
set utilisation_target 0.53
set min_bank_channel 16.0
set max_top_channel 10.0
set layer_limit [dict create morph_stage M5 morph_tophat M5 morph_top M7]

# Pin sides: pattern, side, and for some an allowed span along the edge as
# fractions of its length
set pin_plan [dict create \
  morph_stage {
    {up_* west} {ring_in_* west} {ring_clk west} {ring_rst_n west}
    {dn_* east} {ring_out_* east}
    {clk south 0.49 0.51} {rst_n south} {scan_* south} {test_mode south}
  } \
  morph_tophat {
    {s_axis_* south 0.0 0.34} {m_axis_* south 0.0 0.34}
    {dn_* east} {ret_* east} {ring_in_* west} {ring_clk west} {ring_rst_n west}
    {ring_out_* east} {clk south 0.49 0.51} {rst_n south} {scan_* south} {test_mode south}
  } \
  morph_top {
    {s_axis_* south 0.0 0.16} {m_axis_* south 0.0 0.16}
    {clk south 0.45 0.55} {rst_n south 0.45 0.55}
    {ring_in_* west} {ring_rst_n west} {ring_clk west} {ring_out_* east}
    {scan_* south} {test_mode south}
  }]

if { ![dict exists $layer_limit $design] } {
  fail "No floorplan targets for design $design."
}

lassign [box_um [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
lassign [box_um [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
set core_area [expr { ($core_x1 - $core_x0) * ($core_y1 - $core_y0) }]

set macros {}
set cell_area 0.0
set macro_area 0.0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$inst isPlaced] } {
    incr unplaced
  }
  set area [expr { [um [$master getWidth]] * [um [$master getHeight]] }]
  if { [$master isBlock] } {
    lappend macros $inst
    set macro_area [expr { $macro_area + $area }]
  } elseif { [$master getType] != "CORE_SPACER" } {
    set cell_area [expr { $cell_area + $area }]
  }
}
if { $unplaced > 0 } {
  fail "$unplaced instances are not placed."
}

# UTILISATION
# Cells, taps and macros over the core, for a partition. The core height is
# a whole number of rows, so the target holds to half a row of core.
if { $design != "morph_top" } {
  set utilisation [expr { ($cell_area + $macro_area) / $core_area }]
  set site_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
  set tolerance [expr { $utilisation_target * 0.5 * $site_height / ($core_y1 - $core_y0) }]
  puts [format "Utilisation %.2f%% (cells %.0f um2, macros %.0f um2, core %.0f um2), target %.0f%% +- %.3f points" \
    [expr { 100 * $utilisation }] $cell_area $macro_area $core_area [expr { 100 * $utilisation_target }] \
    [expr { 100 * $tolerance }]]
  if { abs($utilisation - $utilisation_target) > $tolerance } {
    fail [format "Utilisation %.2f%% is outside %.0f%% +- %.3f points." \
      [expr { 100 * $utilisation }] [expr { 100 * $utilisation_target }] [expr { 100 * $tolerance }]]
  }
}

# MACRO KEEP-OUTS
# Every macro has a hard placement blockage over its row halo. After
# legalisation no standard cell may lie there. A global placement is not
# legal yet, so there the blockages alone are judged.
set halo_x [expr { [env_var_exists_and_non_empty MACRO_ROWS_HALO_X] ? $::env(MACRO_ROWS_HALO_X) : 0 }]
set halo_y [expr { [env_var_exists_and_non_empty MACRO_ROWS_HALO_Y] ? $::env(MACRO_ROWS_HALO_Y) : 0 }]
if { $halo_x <= 0 || $halo_y <= 0 } {
  fail "The flow sets no macro halo (MACRO_ROWS_HALO_X/Y)."
}
set blockages {}
foreach blockage [$block getBlockages] {
  if { ![$blockage isSoft] && [$blockage getMaxDensity] == 0 } {
    lappend blockages [box_um [$blockage getBBox]]
  }
}
set keepouts {}
foreach macro $macros {
  lassign [box_um [$macro getBBox]] x0 y0 x1 y1
  set keepout [list [expr { max($core_x0, $x0 - $halo_x) }] [expr { max($core_y0, $y0 - $halo_y) }] \
    [expr { min($core_x1, $x1 + $halo_x) }] [expr { min($core_y1, $y1 + $halo_y) }]]
  set covered 0
  foreach blockage $blockages {
    lassign $blockage bx0 by0 bx1 by1
    if { $bx0 <= [lindex $keepout 0] + 1e-3 && $by0 <= [lindex $keepout 1] + 1e-3
      && $bx1 >= [lindex $keepout 2] - 1e-3 && $by1 >= [lindex $keepout 3] - 1e-3 } {
      set covered 1
    }
  }
  if { !$covered } {
    fail "Macro [$macro getName] has no placement blockage over its keep-out."
  }
  lappend keepouts [concat $keepout [list [$macro getName]]]
}

set rows [$block getRows]
set site_width [[[lindex $rows 0] getSite] getWidth]
set row_height [[[lindex $rows 0] getSite] getHeight]
set row_x [[lindex $rows 0] getOrigin]
set unaligned 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isCore] } {
    lassign [$inst getOrigin] x y
    if { ($x - [lindex $row_x 0]) % $site_width != 0 || ($y - [lindex $row_x 1]) % $row_height != 0 } {
      incr unaligned
    }
  }
}
set legal [expr { $unaligned == 0 }]
if { !$legal } {
  puts "Note: $unaligned cells are off the site grid, so the placement is global and cells in keep-outs are not judged."
}

set intruders 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] || ![$inst isPlaced] } {
    continue
  }
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  foreach keepout $keepouts {
    lassign $keepout kx0 ky0 kx1 ky1 name
    if { $x0 < $kx1 - 1e-3 && $x1 > $kx0 + 1e-3 && $y0 < $ky1 - 1e-3 && $y1 > $ky0 + 1e-3 } {
      if { $legal && $intruders < 5 } {
        fail "Cell [$inst getName] lies in the keep-out of $name."
      }
      incr intruders
    }
  }
}
if { $legal && $intruders >= 5 } {
  fail "$intruders cells lie in macro keep-outs in all."
}

# MACRO ORIENTATION AND CHANNELS
# Banks stand in mirrored pairs: the west bank MY and the east bank R0, so
# their pins face each other across a channel of at least 16 um.
set banks {}
foreach macro $macros {
  if { [[$macro getMaster] getName] == "fakeram_256x128" } {
    lappend banks [list [um [[$macro getBBox] xMin]] $macro]
  }
}
set banks [lsort -real -index 0 $banks]
foreach { left right } $banks {
  set left [lindex $left 1]
  if { $right == "" } {
    fail "Bank [$left getName] has no mirrored partner."
    break
  }
  set right [lindex $right 1]
  if { [$left getOrient] != "MY" || [$right getOrient] != "R0" } {
    fail "Banks [$left getName] ([$left getOrient]) and [$right getName] ([$right getOrient])\
      are not a mirrored pair facing each other (MY then R0)."
  }
  set channel [expr { [um [[$right getBBox] xMin]] - [um [[$left getBBox] xMax]] }]
  if { $channel < $min_bank_channel - 1e-3 } {
    fail [format "Pin channel between %s and %s is %.2f um, below %.1f um." \
      [$left getName] [$right getName] $channel $min_bank_channel]
  }
}
foreach macro $macros {
  set master_name [[$macro getMaster] getName]
  if { $master_name != "fakeram_256x128" && [$macro getOrient] != "R0" } {
    fail "Macro [$macro getName] ($master_name) is [$macro getOrient], not R0."
  }
}

# Partitions in the top: cascade order from the west, channels and margins
# of at most 10 um
if { $design == "morph_top" } {
  set partitions {}
  foreach macro $macros {
    lappend partitions [list [um [[$macro getBBox] xMin]] $macro]
  }
  set partitions [lsort -real -index 0 $partitions]
  set order {}
  foreach item $partitions {
    lappend order [[lindex $item 1] getName]
  }
  if { $order != {u_tophat u_stage0 u_stage1 u_stage2 u_stage3} } {
    fail "Partitions stand as {$order} from the west, not the cascade order."
  }
  set edge $die_x0
  set row_top $die_y0
  foreach item $partitions {
    set partition [lindex $item 1]
    lassign [box_um [$partition getBBox]] x0 y0 x1 y1
    if { $x0 - $edge > $max_top_channel + 1e-3 } {
      fail [format "Channel west of %s is %.3f um." [$partition getName] [expr { $x0 - $edge }]]
    }
    if { $y0 - $die_y0 > $max_top_channel + 1e-3 } {
      fail [format "South margin of %s is %.3f um." [$partition getName] [expr { $y0 - $die_y0 }]]
    }
    set edge $x1
    set row_top [expr { max($row_top, $y1) }]
  }
  if { $die_x1 - $edge > $max_top_channel + 1e-3 } {
    fail [format "East margin is %.3f um." [expr { $die_x1 - $edge }]]
  }
  # The north margin counts from the tallest partition. A lower partition
  # leaves room above it, which is reported and not judged.
  if { $die_y1 - $row_top > $max_top_channel + 1e-3 } {
    fail [format "North margin is %.3f um." [expr { $die_y1 - $row_top }]]
  }
  foreach item $partitions {
    set partition [lindex $item 1]
    set gap [expr { $die_y1 - [um [[$partition getBBox] yMax]] }]
    if { $gap > $max_top_channel + 1e-3 } {
      puts [format "Note: %.1f um of the top lie north of %s." $gap [$partition getName]]
    }
  }
}

# PIN SIDES
proc pin_side { bterm } {
  global die_x0 die_y0 die_x1 die_y1
  set box [[lindex [$bterm getBPins] 0] getBBox]
  lassign [box_um $box] x0 y0 x1 y1
  set tolerance 0.5
  if { $x0 <= $die_x0 + $tolerance } {
    return [list west [expr { ($y0 + $y1) / 2.0 }]]
  }
  if { $x1 >= $die_x1 - $tolerance } {
    return [list east [expr { ($y0 + $y1) / 2.0 }]]
  }
  if { $y0 <= $die_y0 + $tolerance } {
    return [list south [expr { ($x0 + $x1) / 2.0 }]]
  }
  if { $y1 >= $die_y1 - $tolerance } {
    return [list north [expr { ($x0 + $x1) / 2.0 }]]
  }
  return [list inside 0]
}

if { [dict exists $pin_plan $design] } {
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if { [$bterm getSigType] in { POWER GROUND } } {
      continue
    }
    if { [llength [$bterm getBPins]] == 0 } {
      fail "Pin $name is not placed."
      continue
    }
    lassign [pin_side $bterm] side position
    set planned ""
    foreach rule [dict get $pin_plan $design] {
      if { [string match [lindex $rule 0] $name] } {
        set planned $rule
        break
      }
    }
    if { $planned == "" } {
      fail "Pin $name has no planned side."
      continue
    }
    lassign $planned pattern planned_side low high
    if { $side != $planned_side } {
      fail "Pin $name is on the $side edge, planned $planned_side."
      continue
    }
    if { $low != "" } {
      set length [expr { $side in { south north } ? $die_x1 - $die_x0 : $die_y1 - $die_y0 }]
      set fraction [expr { $position / $length }]
      if { $fraction < $low || $fraction > $high } {
        fail [format "Pin %s is at %.1f%% of the %s edge, planned %.0f%% to %.0f%%." \
          $name [expr { 100 * $fraction }] $side [expr { 100 * $low }] [expr { 100 * $high }]]
      }
    }
  }
}

# A stage's upstream and downstream pins stand at equal heights, so that
# stages and the top-hat partition abut with straight links.
if { $design == "morph_stage" } {
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    foreach { west east } { up_ dn_ ring_in_ ring_out_ } {
      if { [string first $west $name] == 0 } {
        set partner [$block findBTerm $east[string range $name [string length $west] end]]
        if { $partner != "NULL" && [llength [$partner getBPins]] > 0 } {
          set height [lindex [pin_side $bterm] 1]
          set partner_height [lindex [pin_side $partner] 1]
          if { abs($height - $partner_height) > 0.01 } {
            fail "Pin $name and [$partner getName] stand at different heights."
          }
        }
      }
    }
  }
}

# ROUTING LAYERS
if { [dict exists $layer_limit $design] } {
  set limit [dict get $layer_limit $design]
  set tech [ord::get_db_tech]
  set limit_level [[$tech findLayer $limit] getRoutingLevel]
  if { $::env(MAX_ROUTING_LAYER) != $limit } {
    fail "The flow routes up to $::env(MAX_ROUTING_LAYER), planned $limit."
  }
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set level [[$box getTechLayer] getRoutingLevel]
        set supply [expr { [$bterm getSigType] in { POWER GROUND } }]
        if { !$supply && $level > $limit_level } {
          fail "Pin [$bterm getName] is on [[$box getTechLayer] getName], above $limit."
        }
        if { $supply && $design != "morph_top" && $level != $limit_level } {
          fail "Supply pin [$bterm getName] is on [[$box getTechLayer] getName], not $limit."
        }
      }
    }
  }
}

# SCAN CHAINS
# Follow each chain from scan_in[k] through SI and QN to scan_out[k],
# through buffers and inverters that repair may have added.
proc loads_through_buffers { net } {
  set loads {}
  set pending [list $net]
  set seen {}
  while { [llength $pending] > 0 } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if { [lsearch -exact $seen $net] >= 0 } {
      continue
    }
    lappend seen $net
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if { [regexp {^(BUF|INV|HB)} $master_name] } {
        lappend pending [[$inst findITerm Y] getNet]
      } else {
        lappend loads $iterm
      }
    }
    foreach bterm [$net getBTerms] {
      lappend loads $bterm
    }
  }
  return $loads
}

set scan_flops {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { [regexp {^SDFH} $master_name] } {
    lappend scan_flops $inst
  } elseif { [regexp {^DFF} $master_name] } {
    fail "Flop [$inst getName] ($master_name) is not a scan flop."
  }
}
set stitched 0
foreach chain { 0 1 } {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if { $port == "NULL" } {
    fail "No port scan_in\[$chain\]."
    continue
  }
  set net [$port getNet]
  set length 0
  set ended 0
  set last ""
  while { $length <= [llength $scan_flops] } {
    set next ""
    foreach load [loads_through_buffers $net] {
      if { [string match "*BTerm*" $load] } {
        if { [$load getName] == "scan_out\[$chain\]" } {
          set ended 1
        }
      } elseif { [[$load getMTerm] getName] == "SI" } {
        set next [$load getInst]
      }
    }
    if { $ended || $next == "" } {
      break
    }
    incr length
    set last $next
    set net [[$next findITerm QN] getNet]
  }
  if { !$ended } {
    fail "Chain $chain from scan_in\[$chain\] does not reach scan_out\[$chain\] (broken after $length flops)."
  } elseif { $last != "" && [string match {*stage_first*} [$last getName]] } {
    fail "Chain $chain ends on the synchroniser stage [$last getName]."
  }
  puts "Chain $chain holds $length flops."
  incr stitched $length
}
if { $stitched != [llength $scan_flops] } {
  fail "Chains hold $stitched of [llength $scan_flops] scan flops."
}
foreach inst $scan_flops {
  set enable [[$inst findITerm SE] getNet]
  if { $enable == "NULL" } {
    fail "Scan flop [$inst getName] has no scan enable."
    break
  }
}

# VERDICT
# Every miss was printed above, and any one fails the run
if { [llength $failures] > 0 } {
  puts "FLOORPLAN CHECK FAILED: [llength $failures] misses in $design."
  exit 1
}
puts "FLOORPLAN CHECK PASSED: $design."
exit 0
