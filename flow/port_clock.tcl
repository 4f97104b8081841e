# PORT REGISTERS' CLOCK NEAR THE MEAN
# Sign-off holds every register on a port path within 5% of the period of
# the mean clock arrival, and the port budgets count from that mean. In the
# routed stage, the 76 clk registers on port paths (the link receiver and
# sender, the chain ends, the core reset) hang on the plain register tree,
# whose leaves end 49 to 67 ps after the mean at SS, since most registers
# sit below clock gates and arrive earlier; the receiver's port-fed
# registers then missed hold by up to 55.0 ps at FF.
#
# Here the port registers of each leaf net that lies more than
# PORT_CLOCK_PS from the mean at SS move to a new leaf buffer of their own
# (PORT_CLOCK_BUFFER), whose input takes the tree net of clk, within
# PORT_CLOCK_REACH um, that brings them nearest the mean. The buffer
# stands at that net's pin, so that the tree net takes one input pin and
# no stub: in the first trial the buffers stood at their registers' centre,
# and the stubs of 10 to 40 um from seven of them on one tree net delayed
# the whole subtree below it by about 20 ps at SS.
# Arrivals are midway between early and late, as sign-off reads them.
source $::env(FLOW_DIR)/scan_lib.tcl
source $::env(FLOW_DIR)/morph_top/clock_taps.tcl

proc port_clock_corners { } {
  if { [info exists ::env(PORT_CLOCK_CORNERS)] } { return $::env(PORT_CLOCK_CORNERS) }
  return { slow fast }
}

# Database names keep their escaped brackets, which get_pins reads as such
proc port_clock_sta_pin { iterm } {
  get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc port_clock_mid { pin corner } {
  expr { ([clock_arrival $pin $corner min] + [clock_arrival $pin $corner max]) / 2.0 }
}

# Clock pins of clk registers on port paths, as sign-off finds them
proc port_clock_registers { } {
  set sources {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend sources [get_full_name $source] }
  }
  set inputs {}
  foreach port [all_inputs] {
    if { [get_full_name $port] ni $sources } { lappend inputs $port }
  }
  set pins [dict create]
  foreach end [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_property $end endpoint]
    if { [$pin is_top_level_port] } { continue }
    set clock [get_property $end endpoint_clock]
    if { $clock eq "" || [get_name $clock] ne "clk" } { continue }
    set clock_pin [[sta::sta_to_db_inst [$pin instance]] findITerm CLK]
    if { $clock_pin ne "NULL" } { dict set pins [$clock_pin getId] $clock_pin }
  }
  foreach pin [get_fanin -to [all_outputs] -flat -startpoints_only] {
    if { [$pin is_top_level_port] || ![string match */CLK [get_full_name $pin]] } { continue }
    set clocks [get_property $pin clocks]
    if { [llength $clocks] != 1 || [get_name $clocks] ne "clk" } { continue }
    set clock_pin [sta::sta_to_db_pin $pin]
    dict set pins [$clock_pin getId] $clock_pin
  }
  return [dict values $pins]
}

# True where the net reaches the clk port through buffers alone: a net
# below a clock gate would stop the register's clock with the gate
proc port_clock_ungated { net } {
  for { set depth 0 } { $depth < 64 } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getName] eq "clk" } { return 1 }
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } { set driver $iterm }
    }
    if { $driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]] } { return 0 }
    set net [[[$driver getInst] findITerm A] getNet]
    if { $net eq "NULL" } { return 0 }
  }
  return 0
}

# Points of clk's ungated tree nets: each input pin on a tree buffer's
# output net, with its mid arrival at SS. A new leaf takes its input from
# the net at the point nearest it, so a net whose wire passes close by
# serves as well as one whose driver stands there.
proc port_clock_tree_points { slow } {
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  set points {}
  foreach buffer [get_cells {clkbuf_* delaybuf_*}] {
    set inst [sta::sta_to_db_inst $buffer]
    set net [[$inst findITerm Y] getNet]
    if { $net eq "NULL" || ![port_clock_ungated $net] } { continue }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } { continue }
      lassign [$iterm getAvgXY] found x y
      if { !$found } { continue }
      set arrival [port_clock_mid [port_clock_sta_pin $iterm] $slow]
      lappend points [list $net $arrival [expr { $x / double($micron) }] [expr { $y / double($micron) }] $x $y]
    }
  }
  return $points
}

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set threshold $::env(PORT_CLOCK_PS)
# PORT_CLOCK_BIAS_PS aims the new leaves that much before the mean, for
# the wires of the new leaf nets, which have no parasitics here: in the
# stage's trial without it, the worst port register read -20.3 ps from the
# mean at SS in this step, and the port registers -3.0 to 42.9 ps once
# extracted
# PORT_CLOCK_BIAS_CELLS, if set, limits the bias to leaves with a register
# whose instance matches one of its patterns: input-fed registers gain hold
# from an earlier clock, while the sender's lose output hold.
set ::port_clock_bias_all [expr { [info exists ::env(PORT_CLOCK_BIAS_PS)] ? $::env(PORT_CLOCK_BIAS_PS) : 0 }]
set ::port_clock_bias_cells [expr { [info exists ::env(PORT_CLOCK_BIAS_CELLS)] ? $::env(PORT_CLOCK_BIAS_CELLS) : "*" }]
proc port_clock_bias { iterms } {
  foreach iterm $iterms {
    set name [[$iterm getInst] getName]
    foreach pattern $::port_clock_bias_cells {
      if { [string match $pattern $name] } { return $::port_clock_bias_all }
    }
  }
  return 0
}
set reach $::env(PORT_CLOCK_REACH)
set master [[ord::get_db] findMaster $::env(PORT_CLOCK_BUFFER)]
if { $master eq "NULL" } {
  utl::error FLW 1030 "PORT_CLOCK_BUFFER $::env(PORT_CLOCK_BUFFER) is not in the libraries."
}
set slow [lindex [port_clock_corners] 0]
set mean [mean_clock_arrival clk $slow]

# Port registers by leaf net
set leaves [dict create]
foreach iterm [port_clock_registers] {
  dict lappend leaves [[$iterm getNet] getName] $iterm
}
set tree [port_clock_tree_points $slow]
set moved 0
set index 0
dict for { leaf iterms } $leaves {
  set sum 0.0
  set sx 0
  set sy 0
  foreach iterm $iterms {
    set sum [expr { $sum + [port_clock_mid [port_clock_sta_pin $iterm] $slow] }]
    lassign [$iterm getAvgXY] found x y
    incr sx $x
    incr sy $y
  }
  set count [llength $iterms]
  set offset [expr { $sum / $count - $mean }]
  set bias [port_clock_bias $iterms]
  if { abs($offset + $bias) <= $threshold } { continue }
  set leaf_net [$block findNet $leaf]
  set driver "NULL"
  foreach iterm [$leaf_net getITerms] {
    if { [$iterm isOutputSignal] } { set driver $iterm }
  }
  if { $driver eq "NULL" } { continue }
  set leaf_input [get_pins [[$driver getInst] getName]/A]
  set wanted [expr { [port_clock_mid $leaf_input $slow] - $offset - $bias }]
  set cx [expr { $sx / $count }]
  set cy [expr { $sy / $count }]
  set best {}
  foreach entry $tree {
    lassign $entry net arrival nx ny px py
    set distance [expr { abs($nx - $cx / double($micron)) + abs($ny - $cy / double($micron)) }]
    if { $distance > $reach } { continue }
    # The wire from that point adds about 0.004 ps per square micron at SS
    set cost [expr { abs($arrival + 0.004 * $distance ** 2 - $wanted) + 0.2 * $distance }]
    if { $best eq "" || $cost < [lindex $best 0] } {
      set best [list $cost $net $arrival $distance $px $py]
    }
  }
  if { $best eq "" } {
    utl::warn FLW 1031 "Port registers of $leaf: no point of a tree net within $reach um."
    continue
  }
  lassign $best cost net arrival distance px py
  # Half-way against the whole move asked, bias included: measured against
  # the offset alone, a trial with a bias of 30 ps refused 11 of 23 leaves
  if { abs($arrival + 0.004 * $distance ** 2 - $wanted) > abs($offset + $bias) / 2.0 } {
    utl::warn FLW 1032 [format "Port registers of %s: %.1f ps from the mean, aimed %.1f ps before it, and no tree net within %s um brings them half-way." \
      $leaf $offset $bias $reach]
    continue
  }
  set buffer [odb::dbInst_create $block $master port_clock_leaf_$index]
  $buffer setLocation $px $py
  $buffer setPlacementStatus PLACED
  set new_net [odb::dbNet_create $block port_clock_net_$index]
  $new_net setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $new_net
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $new_net
  }
  incr index
  incr moved $count
  utl::info FLW 1033 [format "Port registers of %s (%d): %.1f ps from the mean at SS, aimed %.1f ps before it, now on %s from %s (%.1f um)." \
    $leaf $count $offset $bias [$buffer getName] [$net getName] $distance]
}
# The new nets have no parasitics yet; the others keep their extracted ones
# (an estimate for all nets here read 68.3 ps where extraction read 47.5)
set worst 0.0
set means [dict create]
foreach corner [port_clock_corners] {
  dict set means $corner [mean_clock_arrival clk $corner]
}
foreach iterm [port_clock_registers] {
  set pin [port_clock_sta_pin $iterm]
  foreach corner [port_clock_corners] {
    set off [expr { [port_clock_mid $pin $corner] - [dict get $means $corner] }]
    if { abs($off) > abs($worst) } { set worst $off }
  }
}
utl::info FLW 1034 [format "Port clock: %d registers on %d new leaves; the worst port register is now %.1f ps from the mean (new nets without wires)." \
  $moved $index $worst]
