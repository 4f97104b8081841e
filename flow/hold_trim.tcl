source $::env(SCRIPTS_DIR)/load.tcl

# DESIGN
# Loaded with an empty SDC, because 5_route.sdc names the tree stage's
# reference register as a literal pin, and a delay with a reference pin
# cannot be unset.
if { $::env(TRIM_PHASE) eq "apply" } {
  load_design 5_route.odb 5_route.sdc
} else {
  close [open $::env(RESULTS_DIR)/5_6_trim_empty.sdc w]
  load_design 5_route.odb 5_6_trim_empty.sdc
  file delete $::env(RESULTS_DIR)/5_6_trim_empty.sdc
}

set phase $::env(TRIM_PHASE)
set results $::env(RESULTS_DIR)
set swaps_file $results/5_6_trim_swaps.txt
set candidates_file $results/5_6_trim_candidates.txt

# SWAPS OF EARLIER ROUNDS
set db [ord::get_db]
set block [ord::get_db_block]
proc read_swaps { file } {
  set swaps {}
  if { [file exists $file] } {
    set in [open $file]
    while { [gets $in line] >= 0 } {
      if { [llength $line] != 2 } { utl::error FLW 990 "Unreadable swap line: $line" }
      lappend swaps $line
    }
    close $in
  }
  return $swaps
}
set count 0
foreach swap [read_swaps $swaps_file] {
  lassign $swap name master_name
  set inst [$block findInst $name]
  set master [$db findMaster $master_name]
  if { $inst eq "NULL" || $master eq "NULL" } {
    utl::error FLW 991 "Cannot swap $name to $master_name."
  }
  $inst swapMaster $master
  incr count
}
utl::info FLW 992 "Hold trim: $count swaps from earlier rounds made."

if { $phase eq "apply" } {
  orfs_write_db $results/5_route.odb
  orfs_write_sdc $results/5_route.sdc
  exit
}

# PARASITICS AND SDC
# The SPEF goes first: the SDC picks the budgets' reference register from
# the clock arrivals at the time it is read.
read_spef $results/5_6_trim.spef
set ::clock_tree_built 1
source $::env(CTS_SDC_FILE)
set_propagated_clock [all_clocks]

# HELPERS
proc faster_vt { master_name } {
  foreach { from to } { _ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL } {
    if { [string match *$from $master_name] } {
      return [string range $master_name 0 end-[string length $from]]$to
    }
  }
  return ""
}
proc sequential { master_name } {
  return [expr { [regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC)} $master_name] }]
}
proc worst_slack { side args } {
  set ends [find_timing_paths -path_delay $side -sort_by_slack {*}$args]
  if { [llength $ends] == 0 } { return 1e9 }
  return [get_property [lindex $ends 0] slack]
}
proc try_swap { inst_name master_name } {
  set cell [get_cells $inst_name]
  set old [get_property $cell ref_name]
  replace_cell $cell [get_lib_cells */$master_name]
  return $old
}

# A path's endpoint by name: a register pin, or an output port
proc endpoint_object { name } {
  set pins [get_pins -quiet $name]
  if { [llength $pins] } {
    return $pins
  }
  return [get_ports $name]
}

# SETUP PHASE
# Endpoints under TRIM_SETUP_MARGIN, and for each cell on the worst path
# the setup gain of one Vt step and the hold through the cell afterwards
if { $phase eq "setup" } {
  set margin $::env(TRIM_SETUP_MARGIN)
  set failing {}
  foreach end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin] {
    set ep [get_full_name [get_property $end endpoint]]
    set slack [get_property $end slack]
    set cells {}
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      if { [get_property $pin direction] ne "output" } { continue }
      set pin_name [get_full_name $pin]
      if { ![regexp {^(.*)/[^/]+$} $pin_name -> inst_name] } { continue }
      set inst [$block findInst $inst_name]
      if { $inst eq "NULL" } { continue }
      set master_name [[$inst getMaster] getName]
      if { [faster_vt $master_name] eq "" || [sequential $master_name] } { continue }
      lappend cells [list $inst_name $pin_name]
    }
    lappend failing [list $ep $slack $cells]
  }
  utl::info FLW 994 "Hold trim: [llength $failing] endpoints below $margin ps of setup at the slow corner."
  # Each candidate is timed, so only the worst TRIM_MAX_ENDPOINTS a round
  set failing [lrange [lsort -real -index 1 $failing] 0 [expr { $::env(TRIM_MAX_ENDPOINTS) - 1 }]]
  set out [open $candidates_file w]
  foreach item $failing {
    lassign $item ep slack cells
    foreach cell $cells {
      lassign $cell inst_name pin_name
      set faster [faster_vt [get_property [get_cells $inst_name] ref_name]]
      set old [try_swap $inst_name $faster]
      set new_slack [worst_slack max -to [endpoint_object $ep]]
      set hold [worst_slack min -through [get_pins $pin_name]]
      try_swap $inst_name $old
      puts $out [list $ep [format %.2f $slack] $inst_name $faster [format %.2f [expr { $new_slack - $slack }]] [format %.2f $hold] $pin_name]
    }
    if { [llength $cells] == 0 } {
      puts $out [list $ep [format %.2f $slack] - - 0 0 -]
    }
  }
  close $out
  exit
}

# HOLD PHASE
# One swap an endpoint, worst endpoint first, the largest gain whose hold
# stays within HOLD_SLACK_MARGIN at both corners; kept swaps stay in place
if { $phase eq "hold" } {
  set margin $::env(HOLD_SLACK_MARGIN)
  set in [open $candidates_file]
  set by_ep [dict create]
  while { [gets $in line] >= 0 } {
    lassign $line ep slack inst_name faster gain slow_hold pin_name
    dict lappend by_ep $ep [list $slack $inst_name $faster $gain $slow_hold $pin_name]
  }
  close $in
  set order [lsort -real -index 1 [lmap ep [dict keys $by_ep] { list $ep [lindex [dict get $by_ep $ep] 0 0] }]]
  set kept {}
  set swapped [dict create]
  foreach item $order {
    set ep [lindex $item 0]
    set done 0
    foreach cand [lsort -real -decreasing -index 3 [dict get $by_ep $ep]] {
      lassign $cand slack inst_name faster gain slow_hold pin_name
      if { $inst_name eq "-" || $gain <= 0 || [dict exists $swapped $inst_name] } { continue }
      if { $slow_hold < $margin } { continue }
      set old [try_swap $inst_name $faster]
      set hold [worst_slack min -through [get_pins $pin_name]]
      if { $hold >= $margin } {
        dict set swapped $inst_name 1
        lappend kept [list $inst_name $faster]
        utl::info FLW 995 [format "Hold trim: %s to %s for %s (setup %.1f ps, gain %.1f ps, hold %.1f ps here)" \
          $inst_name $faster $ep $slack $gain $hold]
        set done 1
        break
      }
      try_swap $inst_name $old
    }
    if { !$done } {
      utl::info FLW 996 [format "Hold trim: no swap for %s (setup %.1f ps)" $ep [lindex $item 1]]
    }
  }
  set out [open $swaps_file a]
  foreach swap $kept { puts $out $swap }
  close $out
  utl::info FLW 997 "Hold trim: [llength $kept] swaps kept this round."
  set flag [open $results/5_6_trim_round.txt w]
  puts $flag [llength $kept]
  close $flag
  exit
}
utl::error FLW 998 "TRIM_PHASE must be setup, hold or apply, not $phase."
