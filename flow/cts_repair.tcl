# SDC AFTER THE TREE
# The port budgets count from the registers' mean clock arrival, which exists only once the tree
# is built, so the SDC is read again before any repair.
set ::clock_tree_built 1
source $::env(CTS_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ROOT DELAY
# A partition whose tree is shorter than the others' gets buffers between
# its clock port and the tree's root until its registers' mean arrival at
# SS has risen by CTS_ROOT_DELAY_PS, so that its registers switch with the
# other partitions' and with the top's register cluster, which follows
# their mean insertion. The port budgets name a reference register, so
# they follow.
if {$::env(CTS_ROOT_DELAY_PS) > 0} {
  set start [mean_clock_arrival clk slow]
  set root [get_cells clkbuf_0_clk]
  lassign [[sta::sta_to_db_inst $root] getLocation] root_x root_y
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  for {set count 0} {$count < 20} {incr count} {
    set added [expr {[mean_clock_arrival clk slow] - $start}]
    if {$added >= $::env(CTS_ROOT_DELAY_PS) - 10} break
    set port_net [[[ord::get_db_block] findBTerm clk] getNet]
    insert_buffer -net [get_nets [$port_net getName]] -buffer_cell $::env(CTS_ROOT_DELAY_CELL) \
      -buffer_name clk_root_delay -net_name clk_root_delay_net \
      -location [list [expr {$root_x / double($micron)}] [expr {$root_y / double($micron)}]]
    estimate_parasitics -placement
  }
  utl::info FLW 957 [format "Root delay: %d buffers add %.1f ps to the mean clock arrival at SS (target %s ps)." \
    $count [expr {[mean_clock_arrival clk slow] - $start}] $::env(CTS_ROOT_DELAY_PS)]
}

# LEAVES
if {$::env(LEAF_BALANCE_PS) > 0} {
  source $::env(FLOW_DIR)/leaf_balance.tcl
}

# SCAN CHAINS
# Stitched again by clock leaf, ahead of hold repair. The restitch removes
# buffers by odb, which the resizer's own records do not follow: with the
# SRAM clock buffers inserted first, repair_design then crashed on a removed
# pin (signal 11 in dbITerm::getInst), so the restitch comes first.
if {$::env(SCAN_RESTITCH)} {
  source $::env(FLOW_DIR)/scan_restitch.tcl
  estimate_parasitics -placement
}

# GATE OUTPUTS
# The clock gates keep their placed locations (flow/cts_prepare.tcl), and the
# tree builder puts each gated branch's root buffer among the branch's
# registers, so the gate's weak output drove the wire between them: in the
# stage's global route, chord 2's u_gate_buffer_b (ICGx1) drove 22.2 fF at
# 348 ps of slew, 174 ps at SS, and its registers switched 311 ps after the
# SRAM that they write. The root buffer moves beside its gate, so that it
# drives that wire instead; the legaliser then finds it a site
# (CTS_GATE_ROOTS = 1).
set moved_roots 0
foreach gate [expr {$::env(CTS_GATE_ROOTS) ? [get_cells -filter "ref_name =~ ICG*"] : {}}] {
  set output [get_pins -of_objects $gate -filter "direction == output"]
  set loads [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"]
  if {[llength $loads] != 1} continue
  set root [get_cells -of_objects $loads]
  if {![string match clkbuf_* [get_name $root]]} continue
  lassign [[sta::sta_to_db_inst $gate] getLocation] x y
  set db_root [sta::sta_to_db_inst $root]
  $db_root setLocation $x $y
  $db_root setPlacementStatus PLACED
  incr moved_roots
}
if {$moved_roots > 0} {
  set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  detailed_placement
  estimate_parasitics -placement
}
if {$::env(CTS_GATE_ROOTS)} {
  puts "Gated branch roots moved beside their gates: $moved_roots"
}

# SRAM CLOCK PINS
# Each SRAM gets a clock buffer of its own beside its clock pins, fed from the tree net of clk
# whose driver makes the SRAM switch about 50 ps (at FF) ahead of the registers' mean arrival.
# Its inputs then meet their 50 ps hold without a chain of buffers. Arrivals are the drivers'
# early ones taken back through the 5% derate, the wire to the buffer adds 0.0017 ps per square
# micron on M5 at FF and each of the two buffer stages 35 ps (as measured). Gated branches are
# never used.
# With SRAM_CLOCK_REFERENCE = fanin, each SRAM's target is the mean FF arrival of the registers
# that drive its inputs, less the lead: in the stage, most of those sit behind clock gates and
# switch up to 230 ps after the mean, which the SRAM's setup paid for.
set target [expr {[mean_clock_arrival clk fast] - $::env(SRAM_CLOCK_LEAD)}]
set latencies {}
if {$::env(SRAM_CLOCK_REFERENCE) eq "fanin"} {
  lassign [::clock_arrival::measure clk] clock_name clock_pins clock_means
  dict for {pin corners} $clock_pins {
    if {[dict exists $corners fast]} {
      dict set latencies [get_full_name $pin] [sta::time_sta_ui [dict get $corners fast]]
    }
  }
}
proc sram_target {sram target latencies} {
  if {[dict size $latencies] == 0} { return $target }
  set inputs [get_pins -of_objects $sram -filter "direction == input && !is_clock"]
  set times {}
  foreach start [get_fanin -to $inputs -flat -startpoints_only] {
    set name [get_full_name $start]
    if {[dict exists $latencies $name]} { lappend times [dict get $latencies $name] }
  }
  if {[llength $times] == 0} { return $target }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times] - $::env(SRAM_CLOCK_LEAD)}]
}
set micron [[ord::get_db_block] getDbUnitsPerMicron]
set drivers {}
foreach buffer [get_cells {clkbuf_*_clk clkbuf_*_clk_regs}] {
  if {[string match *ring_clk [get_name $buffer]]} continue
  set output [get_pins -of_objects $buffer -filter "direction == output"]
  set arrival [expr {[get_property $output arrival_min_rise] / 0.95}]
  lassign [[sta::sta_to_db_inst $buffer] getLocation] x y
  lappend drivers [list $output $arrival [expr {$x / double($micron)}] [expr {$y / double($micron)}]]
}

set srams {}
foreach sram [get_cells -filter "ref_name =~ fake*"] {
  set pins [get_pins -of_objects $sram -filter "is_clock"]
  lassign [[sta::sta_to_db_pin [lindex $pins 0]] getAvgXY] found x y
  set x [expr {$x / double($micron)}]
  set y [expr {$y / double($micron)}]
  set sram_target [sram_target $sram $target $latencies]
  set best {}
  foreach driver $drivers {
    lassign $driver output arrival driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    set cost [expr {abs($arrival + 0.0017 * $distance ** 2 + 2 * 35 - $sram_target) + 0.3 * $distance}]
    if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $output $arrival $distance] }
  }
  lassign $best cost output arrival distance
  foreach pin $pins {
    connect_pin [get_nets -of_objects $output] $pin
  }
  lassign [[sta::sta_to_db_inst [get_cells -of_objects $output]] getLocation] driver_x driver_y
  # SRAM_CLOCK_INSET (um) puts the buffer at the pin that far from the
  # macro's edge, away from its middle: the rows that end at an SRAM's edge
  # have no supply via on their last few microns, and the stage's routed
  # build of 30 December had its worst IR drop (1.13% on VDD) at such a
  # buffer there
  set near_x $x
  if {[info exists ::env(SRAM_CLOCK_INSET)] && $::env(SRAM_CLOCK_INSET) > 0} {
    set box [[sta::sta_to_db_inst $sram] getBBox]
    set middle [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
    set near_x [expr {$x < $middle ? $x - $::env(SRAM_CLOCK_INSET) : $x + $::env(SRAM_CLOCK_INSET)}]
  }
  lappend srams [list $pins $near_x $y [expr {$driver_x / double($micron)}] [expr {$driver_y / double($micron)}]]
  puts [format "SRAM clock %s from %s, driver at %.1f ps (FF), target %.1f, %.0f um away" \
    [get_full_name $sram] [get_full_name $output] $arrival $sram_target $distance]
}

# The buffers go in once the new loads have parasitics. Each SRAM gets two:
# one beside its clock pin, for the pin's slew, and one beside the tree
# buffer that drives it, so that the wire to the SRAM is on a net of its own.
# With only the buffer at the SRAM, up to 90 um of routed wire on M2 and M3
# lay on the tree's leaf net, and the clock gates sharing that leaf saw
# 200 ps of wire delay at FF in the routed stage (chord 0's u_gate_buffer_b);
# with only the buffer at the driver, the SRAM clock pins' slew reached
# 164 ps at SS on global-route parasitics.
estimate_parasitics -placement
foreach sram $srams {
  lassign $sram pins x y driver_x driver_y
  set near [insert_buffer -buffer_cell $::env(CTS_BUF_LIST) -load_pins $pins -location [list $x $y] \
    -buffer_name sram_clock]
  set input [get_pins -of_objects [get_cells [get_name $near]] -filter "direction == input"]
  insert_buffer -buffer_cell $::env(CTS_BUF_LIST) -load_pins $input -location [list $driver_x $driver_y] \
    -buffer_name sram_clock_tap
}
estimate_parasitics -placement

# REPAIR
# Setup and hold at both corners, against the budgets as sign-off counts them. The HB delay
# cells are freed for hold, because the link and ring inputs need 60 to 130 ps each at FF.
unset_dont_use [get_lib_cells */HB*]
# Slew and capacitance first, on the new scan nets too, with the margin that
# the routed wires' detours ask for (the top-hat partition's routed run had
# 116 pins over the slew limit, up to 1.03 ns at SS, with no repair after
# the tree).
repair_design_helper
repair_timing_helper
repair_timing_helper -hold
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
