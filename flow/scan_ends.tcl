# SCAN CHAIN ENDS NEAR THE MEAN CLOCK ARRIVAL
# Sign-off holds every register on a port path within 5% of the period of
# the mean clock arrival. At the top, the only clk registers on port paths
# are the ends of the cluster's scan chain (its first flop takes scan_in,
# its last drives scan_out), and the cluster's tree is split in two: its
# registers follow either the top-hat partition's insertion or, on the
# late branch, the stage's, 180 ps apart at SS, with the mean between them.
# In the top routed before this step, the chain began on
# u_core_reset.distribution (early) and ended on u_return_station0.dn_last
# (late): 98.1 ps from the mean at SS against 44.4.
#
# ECO_SCAN_ENDS = SCAN_IN SCAN_OUT HEAD TAIL: the chain from port SCAN_IN
# to port SCAN_OUT begins on the flop HEAD and ends on TAIL (glob patterns
# of instance names, one flop each); the other flops keep their order.
# Each end's clock pin then moves to the tree net among those of the
# cluster's delay chains (ECO_SCAN_END_NETS, glob patterns of driver
# instances) that brings it nearest the mean clock arrival at SS and FF.
source $::env(FLOW_DIR)/scan_lib.tcl
source $::env(FLOW_DIR)/morph_top/clock_taps.tcl

proc scan_ends_flop { pattern } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match $pattern [$inst getName]] && [[$inst getMaster] isSequential] } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    utl::error FLW 1020 "ECO_SCAN_ENDS: '$pattern' matches [llength $found] flops, not one."
  }
  return [lindex $found 0]
}

# The flop whose SI a net reaches, through buffers and hold cells
proc scan_ends_next { net } {
  set nets [list $net]
  set seen [dict create]
  while { [llength $nets] > 0 } {
    set more {}
    foreach n $nets {
      if { [dict exists $seen [$n getName]] } { continue }
      dict set seen [$n getName] 1
      foreach iterm [$n getITerms] {
        if { ![$iterm isInputSignal] } { continue }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if { [[$iterm getMTerm] getName] eq "SI" } {
          return $inst
        }
        if { [regexp {^(BUF|HB)} $master] } {
          lappend more [[$inst findITerm Y] getNet]
        }
      }
    }
    set nets $more
  }
  return "NULL"
}

proc scan_ends_order { scan_in } {
  set ordered {}
  set inst [scan_ends_next [[[ord::get_db_block] findBTerm $scan_in] getNet]]
  while { $inst ne "NULL" } {
    if { [lsearch -exact $ordered $inst] >= 0 } {
      utl::error FLW 1021 "The chain from $scan_in loops at [$inst getName]."
    }
    lappend ordered $inst
    set inst [scan_ends_next [[$inst findITerm QN] getNet]]
  }
  return $ordered
}

proc scan_ends_mid { pin corner } {
  expr { ([clock_arrival $pin $corner min] + [clock_arrival $pin $corner max]) / 2.0 }
}

lassign $::env(ECO_SCAN_ENDS) scan_in scan_out head_pattern tail_pattern
set head [scan_ends_flop $head_pattern]
set tail [scan_ends_flop $tail_pattern]
if { ![chain_end_ok $tail] } {
  utl::error FLW 1022 "ECO_SCAN_ENDS: [$tail getName] has no synchronous reset, or is a synchroniser's first stage."
}
set old_order [scan_ends_order $scan_in]
foreach inst [list $head $tail] {
  if { [lsearch -exact $old_order $inst] < 0 } {
    utl::error FLW 1023 "ECO_SCAN_ENDS: [$inst getName] is not on the chain from $scan_in."
  }
}
set new_order [list $head]
foreach inst $old_order {
  if { $inst ne $head && $inst ne $tail } { lappend new_order $inst }
}
lappend new_order $tail

# Only the SI pins whose predecessor changes are joined anew, straight to
# the predecessor's QN net
set old_before [dict create]
set previous "PORT"
foreach inst $old_order {
  dict set old_before [$inst getName] $previous
  set previous [$inst getName]
}
set previous "PORT"
set previous_net [scan_input_net $scan_in]
foreach inst $new_order {
  if { [dict get $old_before [$inst getName]] ne $previous } {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous_net
    utl::info FLW 1024 "Scan chain $scan_in: [$inst getName] now follows [expr { $previous eq "PORT" ? $scan_in : $previous }]."
  }
  set previous [$inst getName]
  set previous_net [[$inst findITerm QN] getNet]
}
drive_scan_output $scan_out $previous_net
# Buffers and hold cells left without a load, on the old SI links and
# behind scan_out, go back to their sources
set removed 0
for { set sweep 0 } { $sweep < 16 } { incr sweep } {
  set gone 0
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![regexp {^(BUF|HB)} [[$inst getMaster] getName]] } { continue }
    set output [[$inst findITerm Y] getNet]
    if { $output eq "NULL" } { continue }
    if { [llength [$output getBTerms]] > 0 || [$output getSigType] eq "CLOCK" } { continue }
    if { [llength [$output getITerms]] > 1 } { continue }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr gone
  }
  incr removed $gone
  if { $gone == 0 } { break }
}
utl::info FLW 1025 "Scan chain $scan_in: [llength $new_order] flops from [$head getName] to [$tail getName];\
  $removed buffers left without a load removed."

# CLOCK PINS OF THE ENDS
estimate_parasitics -placement
set means [dict create]
foreach corner { slow fast } {
  dict set means $corner [mean_clock_arrival clk $corner]
}
set candidates {}
foreach pattern $::env(ECO_SCAN_END_NETS) {
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match $pattern [$inst getName]] } {
      set net [[$inst findITerm Y] getNet]
      if { $net ne "NULL" } { lappend candidates $net }
    }
  }
}
if { [llength $candidates] == 0 } {
  utl::error FLW 1026 "ECO_SCAN_END_NETS ($::env(ECO_SCAN_END_NETS)) names no driver of a net."
}
foreach inst [list $head $tail] {
  set clock_pin [$inst findITerm CLK]
  set sta_pin [get_pins [$inst getName]/CLK]
  set best {}
  foreach net [concat [list [$clock_pin getNet]] $candidates] {
    $clock_pin disconnect
    $clock_pin connect $net
    estimate_parasitics -placement
    set off 0.0
    foreach corner { slow fast } {
      set off [expr { max($off, abs([scan_ends_mid $sta_pin $corner] - [dict get $means $corner])) }]
    }
    if { $best eq "" || $off < [lindex $best 0] } {
      set best [list $off $net]
    }
  }
  lassign $best off net
  $clock_pin disconnect
  $clock_pin connect $net
  utl::info FLW 1027 [format "Scan chain end %s clocked from %s, %.1f ps from the mean clock arrival at its worse corner." \
    [$inst getName] [$net getName] $off]
}
estimate_parasitics -placement
