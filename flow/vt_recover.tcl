# SLVT RECOVERY ON THE ROUTED DATABASE
#
# The repairs reach for the fastest Vt, and the top, whose cells are
# mostly repeaters on long wires, came out with 47.99% SLVT cells in its
# routed run on the earlier stage views (own check, limit 28%). This step
# swaps SLVT cells of the data paths to LVT, which shares their layout,
# where setup at SS allows, until the level's SLVT share is at most
# VT_RECOVER_PERCENT. The clock network, sequential cells and clock gates
# keep their Vt. A slower cell only adds delay, so hold does not get worse
# at any corner, and setup at SS is the corner that binds.
#
# VT_RECOVER_PHASE = choose reads 5_route.odb with its extracted
# parasitics (flow/eco_extract.tcl) and writes 5_7_vt_swaps.txt; apply
# makes the swaps on 5_route.odb, with no wire changed.
source $::env(SCRIPTS_DIR)/load.tcl
set phase $::env(VT_RECOVER_PHASE)
set results $::env(RESULTS_DIR)
set swaps_file $results/5_7_vt_swaps.txt

if { $phase eq "apply" } {
  load_design 5_route.odb 5_route.sdc
  set db [ord::get_db]
  set block [ord::get_db_block]
  set in [open $swaps_file]
  set count 0
  while { [gets $in line] >= 0 } {
    if { [llength $line] != 2 } { utl::error FLW 1001 "Unreadable swap line: $line" }
    lassign $line name master_name
    set inst [$block findInst $name]
    set master [$db findMaster $master_name]
    if { $inst eq "NULL" || $master eq "NULL" } {
      utl::error FLW 1002 "Cannot swap $name to $master_name."
    }
    $inst swapMaster $master
    incr count
  }
  close $in
  utl::info FLW 1003 "SLVT recovery: $count cells swapped to LVT."
  orfs_write_db $results/5_route.odb
  orfs_write_sdc $results/5_route.sdc
  exit
}
if { $phase ne "choose" } {
  utl::error FLW 1004 "VT_RECOVER_PHASE must be choose or apply, not $phase."
}

# Loaded with an empty SDC, because 5_route.sdc names the tree stage's
# reference register as a literal pin, and a delay with a reference pin
# cannot be unset. The SPEF goes first: the SDC picks the budgets'
# reference register from the clock arrivals at the time it is read.
close [open $results/5_7_vt_empty.sdc w]
load_design 5_route.odb 5_7_vt_empty.sdc
file delete $results/5_7_vt_empty.sdc
read_spef $results/5_7_vt.spef
set ::clock_tree_built 1
source $::env(CTS_SDC_FILE)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set target $::env(VT_RECOVER_PERCENT)
set margin $::env(VT_RECOVER_MARGIN)

# CELL COUNT
# As the project's own check counts them (checks/cell_mix.tcl): every
# instance but partitions, macros and physical-only cells
proc physical_only { master } {
  return [expr { [$master getType] in { CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST }
                 || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]] }]
}
set cells 0
set slvt 0
set candidates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [physical_only $master] } { continue }
  incr cells
  set name [$master getName]
  if { ![string match *_ASAP7_75t_SL $name] } { continue }
  incr slvt
  if { [regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC)} $name] } { continue }
  set clock 0
  set outputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net isSpecial] } { continue }
    if { [$net getSigType] eq "CLOCK" } { set clock 1 }
    if { [$iterm isOutputSignal] } {
      lappend outputs "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  if { $clock || [llength $outputs] == 0 } { continue }
  # Clock network pins that odb does not mark, such as the top's H-tree
  set pins [get_pins $outputs]
  set in_clock 0
  foreach pin $pins {
    if { [llength [get_property $pin clocks]] > 0 } { set in_clock 1 }
  }
  if { $in_clock } { continue }
  lappend candidates [list [$inst getName] [string range $name 0 end-2]L $outputs]
}
set need [expr { $slvt - int(floor($target * $cells / 100.0)) }]
utl::info FLW 1005 [format "SLVT recovery: %d of %d cells SLVT (%.2f%%), %d data-path candidates, %d swaps needed for %s%%." \
  $slvt $cells [expr { 100.0 * $slvt / $cells }] [llength $candidates] $need $target]

proc cell_slack { outputs } {
  set worst 1e9
  foreach pin [get_pins $outputs] {
    set slack [get_property $pin slack_max]
    if { $slack ne "" && $slack ne "INF" && $slack < $worst } { set worst $slack }
  }
  return $worst
}
proc worst_setup {} {
  set ends [find_timing_paths -path_delay max -sort_by_slack]
  if { [llength $ends] == 0 } { return 1e9 }
  return [get_property [lindex $ends 0] slack]
}

# ROUNDS
# Each round swaps the candidates with the most setup slack, reverts any
# swapped cell whose paths then keep less than the margin, and keeps the
# round only if the worst setup slack of the level did not fall.
set start_wns [worst_setup]
set kept {}
set done [dict create]
for { set round 1 } { $round <= 8 && $need > 0 } { incr round } {
  set ranked {}
  foreach cand $candidates {
    lassign $cand inst_name lvt outputs
    if { [dict exists $done $inst_name] } { continue }
    set slack [cell_slack $outputs]
    if { $slack > $margin } { lappend ranked [list $inst_name $lvt $outputs $slack] }
  }
  if { [llength $ranked] == 0 } { break }
  set ranked [lsort -real -decreasing -index 3 $ranked]
  set batch [lrange $ranked 0 [expr { int($need * 1.2) + 10 }]]
  set swapped {}
  foreach item $batch {
    lassign $item inst_name lvt outputs slack
    set cell [get_cells $inst_name]
    set old [get_property $cell ref_name]
    replace_cell $cell [get_lib_cells */$lvt]
    lappend swapped [list $inst_name $old $lvt $outputs]
  }
  set reverted 0
  foreach item $swapped {
    lassign $item inst_name old lvt outputs
    if { [cell_slack $outputs] < $margin / 2.0 } {
      replace_cell [get_cells $inst_name] [get_lib_cells */$old]
      incr reverted
    } else {
      lappend kept [list $inst_name $lvt]
      set need [expr { $need - 1 }]
    }
    dict set done $inst_name 1
  }
  set wns [worst_setup]
  utl::info FLW 1006 [format "SLVT recovery round %d: %d swapped, %d reverted, worst setup %.1f ps (%.1f ps at the start)." \
    $round [llength $swapped] $reverted $wns $start_wns]
  if { $wns < $start_wns - 0.5 && $wns < 0 } {
    utl::error FLW 1007 "SLVT recovery lowered the worst setup slack; no swaps written."
  }
}
set out [open $swaps_file w]
foreach swap $kept { puts $out $swap }
close $out
set left [expr { $slvt - [llength $kept] }]
utl::info FLW 1008 [format "SLVT recovery: %d swaps kept, %d of %d cells SLVT (%.2f%%)." \
  [llength $kept] $left $cells [expr { 100.0 * $left / $cells }]]
