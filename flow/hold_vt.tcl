source $::env(SCRIPTS_DIR)/load.tcl

# HOLD REPAIR BY VT SWAPS ON THE ROUTED DATABASE
#
# Hold misses that are left after the physical ECO, mended with no wire
# change: cells of the data path go to a slower Vt (SLVT to LVT, LVT to
# RVT), and cells of a capture clock branch that serves only the endpoint's
# own register or SRAM go to a faster one. Each round has two sessions, one
# corner a session as sign-off times them:
#   find (CORNERS = fast): for each endpoint under HOLD_VT_TARGET ps of hold,
#     worst first, swaps in the order of their gain until the endpoint
#     meets the target; a clock swap stands only if the hold of the paths
#     that its register or SRAM launches stays at the target too. The swaps
#     are written as proposals.
#   keep (CORNERS = slow): each proposal in turn, kept if the setup slack of
#     the paths through the cell (a data cell) or into its register or SRAM
#     (a clock cell) stays at HOLD_VT_SETUP_MARGIN ps or more.
# Kept swaps go to 5_11_hold_vt_swaps.txt; apply writes them to 5_route.odb.
#
# DESIGN
# Loaded with an empty SDC, because 5_route.sdc names the tree stage's
# reference register as a literal pin, and a delay with a reference pin
# cannot be unset.
set phase $::env(HOLD_VT_PHASE)
if { $phase eq "apply" } {
  load_design 5_route.odb 5_route.sdc
} else {
  close [open $::env(RESULTS_DIR)/5_11_hold_vt_empty.sdc w]
  load_design 5_route.odb 5_11_hold_vt_empty.sdc
  file delete $::env(RESULTS_DIR)/5_11_hold_vt_empty.sdc
}
set results $::env(RESULTS_DIR)
set swaps_file $results/5_11_hold_vt_swaps.txt
set proposals_file $results/5_11_hold_vt_proposals.txt
set db [ord::get_db]
set block [ord::get_db_block]

proc read_pairs { file } {
  set pairs {}
  if { [file exists $file] } {
    set in [open $file]
    while { [gets $in line] >= 0 } {
      if { [llength $line] < 2 } { utl::error FLW 1050 "Unreadable swap line: $line" }
      lappend pairs $line
    }
    close $in
  }
  return $pairs
}
set count 0
foreach swap [read_pairs $swaps_file] {
  lassign $swap name master_name
  set inst [$block findInst $name]
  set master [$db findMaster $master_name]
  if { $inst eq "NULL" || $master eq "NULL" } {
    utl::error FLW 1051 "Cannot swap $name to $master_name."
  }
  $inst swapMaster $master
  incr count
}
utl::info FLW 1052 "Hold Vt repair: $count swaps of earlier rounds made."

if { $phase eq "apply" } {
  orfs_write_db $results/5_route.odb
  orfs_write_sdc $results/5_route.sdc
  exit
}

# PARASITICS AND SDC
# The SPEF goes first: the SDC picks the budgets' reference register from
# the clock arrivals at the time it is read.
read_spef $results/5_11_hold_vt.spef
set ::clock_tree_built 1
source $::env(CTS_SDC_FILE)
set_propagated_clock [all_clocks]

# HELPERS
set vt_order { _ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_SL }
proc vt_step { master_name step } {
  set order $::vt_order
  for { set i 0 } { $i < [llength $order] } { incr i } {
    set suffix [lindex $order $i]
    if { [string match *$suffix $master_name] } {
      set j [expr { $i + $step }]
      if { $j < 0 || $j >= [llength $order] } { return "" }
      set other [string range $master_name 0 end-[string length $suffix]][lindex $order $j]
      if { [$::db findMaster $other] eq "NULL" || [llength [get_lib_cells -quiet */$other]] == 0 } { return "" }
      return $other
    }
  }
  return ""
}
proc sequential { master_name } {
  return [expr { [regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC)} $master_name] }]
}
proc worst { side args } {
  set ends [find_timing_paths -path_delay $side -sort_by_slack {*}$args]
  if { [llength $ends] == 0 } { return 1e9 }
  return [get_property [lindex $ends 0] slack]
}
proc swap_to { inst_name master_name } {
  set cell [get_cells $inst_name]
  set old [get_property $cell ref_name]
  replace_cell $cell [get_lib_cells */$master_name]
  return $old
}
proc endpoint_object { name } {
  set pins [get_pins -quiet $name]
  if { [llength $pins] } { return $pins }
  return [get_ports $name]
}
# The cells of the capture clock branch that serve only this endpoint's
# instance: from its clock pin up, while each net has one load and its
# driver is a buffer or an inverter
proc own_clock_branch { ep_name } {
  set branch {}
  set pins [get_pins -quiet $ep_name]
  if { [llength $pins] == 0 } { return $branch }
  set sta_inst [get_cells -of_objects $pins]
  set inst_name [get_full_name $sta_inst]
  set inst [sta::sta_to_db_inst $sta_inst]
  set clock_iterm ""
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if { [$mterm getSigType] eq "CLOCK" || [string match -nocase clk* [$mterm getName]] } {
      set clock_iterm $iterm
      break
    }
  }
  if { $clock_iterm eq "" } { return $branch }
  set net [$clock_iterm getNet]
  while { $net ne "NULL" && [llength [$net getITerms]] == 2 } {
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } { set driver [$iterm getInst] }
    }
    if { $driver eq "" } { break }
    set master_name [[$driver getMaster] getName]
    if { ![regexp {^(BUF|INV|HB|CKINV)} $master_name] } { break }
    lappend branch [$driver getName]
    set net ""
    foreach iterm [$driver getITerms] {
      if { [$iterm isInputSignal] } { set net [$iterm getNet] }
    }
    if { $net eq "" } { break }
  }
  return [list $inst_name $branch]
}

set target $::env(HOLD_VT_TARGET)

# FIND PHASE
if { $phase eq "find" } {
  set failing {}
  foreach end [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $target] {
    lappend failing [list [get_full_name [get_property $end endpoint]] [get_property $end slack]]
  }
  utl::info FLW 1053 "Hold Vt repair: [llength $failing] endpoints under $target ps of hold at the fast corner."
  set failing [lsort -real -index 1 $failing]
  set proposed {}
  set taken [dict create]
  set out [open $proposals_file w]
  foreach item $failing {
    lassign $item ep slack
    set ep_object [endpoint_object $ep]
    set now [worst min -to $ep_object]
    if { $now >= $target } { continue }
    # Candidates on the worst path now
    set candidates {}
    # (the points after the startpoint: the launch clock's cells are left
    # alone, since they serve other registers too)
    set path [lindex [find_timing_paths -path_delay min -to $ep_object] 0]
    set start_name [get_full_name [get_property $path startpoint]]
    set after_start 0
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set pin_name [get_full_name $pin]
      if { !$after_start } {
        set after_start [expr { $pin_name eq $start_name }]
        continue
      }
      if { [get_property $pin direction] ne "output" } { continue }
      if { ![regexp {^(.*)/[^/]+$} $pin_name -> inst_name] } { continue }
      set db_net [[sta::sta_to_db_pin $pin] getNet]
      if { $db_net ne "NULL" && [$db_net getSigType] eq "CLOCK" } { continue }
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      if { [dict exists $taken $inst_name] } { continue }
      set master_name [[$inst getMaster] getName]
      if { [sequential $master_name] } { continue }
      set slower [vt_step $master_name -1]
      if { $slower ne "" } { lappend candidates [list data $inst_name $slower $pin_name] }
    }
    lassign [own_clock_branch $ep] sink branch
    if { $sink ne "" && [llength $branch] == 0 } {
      utl::info FLW 1060 "Hold Vt repair: $sink has no clock branch of its own."
    }
    foreach inst_name $branch {
      if { [dict exists $taken $inst_name] } { continue }
      if { [catch { get_cells $inst_name } cell] || [llength $cell] != 1 } { continue }
      set faster [vt_step [get_property $cell ref_name] 1]
      if { $faster ne "" } { lappend candidates [list clock $inst_name $faster $sink] }
    }
    # Gains, one swap at a time
    set gains {}
    foreach cand $candidates {
      lassign $cand kind inst_name master_name where
      set old [swap_to $inst_name $master_name]
      set gain [expr { [worst min -to $ep_object] - $now }]
      set side 1e9
      if { $kind eq "clock" } {
        set side [worst min -from [get_cells $where]]
      }
      swap_to $inst_name $old
      if { $kind eq "clock" } {
        utl::info FLW 1059 [format "Hold Vt repair: clock cell %s to %s gains %.2f ps at %s; hold from %s %.2f ps." \
          $inst_name $master_name $gain $ep $where $side]
      }
      if { $gain > 0.05 && $side >= $target } {
        lappend gains [concat $cand [list $gain]]
      }
    }
    # Largest gains first, until the endpoint meets the target
    foreach cand [lsort -real -decreasing -index 4 $gains] {
      if { $now >= $target } { break }
      lassign $cand kind inst_name master_name where gain
      set old [swap_to $inst_name $master_name]
      set after [worst min -to $ep_object]
      if { $kind eq "clock" && [worst min -from [get_cells $where]] < $target } {
        swap_to $inst_name $old
        continue
      }
      dict set taken $inst_name 1
      puts $out [list $inst_name $master_name $kind $where $ep [format %.2f $now] [format %.2f $after]]
      set now $after
    }
    if { $now < $target } {
      utl::info FLW 1054 [format "Hold Vt repair: %s stays at %.1f ps of hold after its swaps." $ep $now]
    }
  }
  close $out
  exit
}

# KEEP PHASE
if { $phase eq "keep" } {
  set margin $::env(HOLD_VT_SETUP_MARGIN)
  set kept {}
  foreach proposal [read_pairs $proposals_file] {
    lassign $proposal inst_name master_name kind where ep
    set old [swap_to $inst_name $master_name]
    if { $kind eq "data" } {
      set setup [worst max -through [get_pins $where]]
    } else {
      set setup [worst max -to [get_cells $where]]
    }
    if { $setup >= $margin } {
      lappend kept [list $inst_name $master_name]
      utl::info FLW 1055 [format "Hold Vt repair: %s to %s (%s) for %s, setup %.1f ps at SS." \
        $inst_name $master_name $kind $ep $setup]
    } else {
      swap_to $inst_name $old
      utl::info FLW 1056 [format "Hold Vt repair: %s to %s (%s) for %s refused, setup %.1f ps at SS." \
        $inst_name $master_name $kind $ep $setup]
    }
  }
  set out [open $swaps_file a]
  foreach swap $kept { puts $out $swap }
  close $out
  utl::info FLW 1057 "Hold Vt repair: [llength $kept] swaps kept this round."
  set flag [open $results/5_11_hold_vt_round.txt w]
  puts $flag [llength $kept]
  close $flag
  exit
}
utl::error FLW 1058 "HOLD_VT_PHASE must be find, keep or apply, not $phase."
