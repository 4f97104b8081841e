# PHYSICAL ECO ON THE ROUTED DATABASE
#
# After the Vt swaps of flow/eco.tcl, what is left needs new cells: slew
# repair on long routed nets, hold buffers, sizing. This step reads
# 5_route.odb with its extracted parasitics (flow/eco_extract.tcl), takes
# the fillers out, repairs with the global router listening, legalises the
# new and resized cells with every other cell locked, removes the wires of
# each net whose pins changed or moved, routes those nets again and puts the
# fillers back. It writes 5_route.odb again, which finish takes.
#
# ECO_PHASE = root adds only the root delay below (ECO_ROOT_DELAY_PS) and
# routes its nets; the repair phase (the default) then starts from a
# database and an SDC whose port budgets count from the delayed tree.
#
# The root phase also takes the scan chain ends of ECO_SCAN_ENDS
# (flow/scan_ends.tcl), with ECO_PORT_CLOCK = 1 the port registers' leaves
# of flow/port_clock.tcl, the SRAM clock delays of ECO_SRAM_DELAYS
# (flow/sram_delay.tcl), and with ECO_SPLIT_PHASE = root the splits of
# flow/eco_split.tcl: changes of the clock tree, which the repair phase
# then times on extracted parasitics. In the top's first physical ECO the
# splits ran in the repair phase, whose hold repair then read the split
# clock nets without parasitics (EST-0027) and left the ring exit
# registers at -21.3 ps of hold at FF in sign-off. The top runs the ECO
# twice instead (make signoff): a repair phase that follows a root phase in
# a new session stopped with RSZ-0074 on the top and on the stage.
set phase [expr { [info exists ::env(ECO_PHASE)] ? $::env(ECO_PHASE) : "repair" }]
set scan_ends [expr { [info exists ::env(ECO_SCAN_ENDS)] && [string trim $::env(ECO_SCAN_ENDS)] ne "" }]
set split_first [expr { [info exists ::env(ECO_SPLIT_PHASE)] && $::env(ECO_SPLIT_PHASE) eq "root" }]
set port_clock [expr { [info exists ::env(ECO_PORT_CLOCK)] && $::env(ECO_PORT_CLOCK) == 1 }]
set sram_delays [expr { [info exists ::env(ECO_SRAM_DELAYS)] && [string trim $::env(ECO_SRAM_DELAYS)] ne "" }]
if { $phase eq "root" && $::env(ECO_ROOT_DELAY_PS) <= 0 && !$scan_ends && !$split_first && !$port_clock && !$sram_delays } {
  puts "No root delay, scan chain ends, port clocks, SRAM clock delays or early splits asked; the database is left as it is."
  exit 0
}
# ECO_AT_GLOBAL_ROUTE = 1 runs a phase on the globally routed database
# (5_1_grt.odb) instead, timed on global-route parasitics, and writes it
# back without detailed routing, so that the level's one detailed route
# takes the edits with the rest (make eco-grt-LEVEL).
set at_grt [expr { [info exists ::env(ECO_AT_GLOBAL_ROUTE)] && $::env(ECO_AT_GLOBAL_ROUTE) == 1 }]
set eco_db [expr { $at_grt ? "5_1_grt" : "5_route" }]
source $::env(SCRIPTS_DIR)/load.tcl
# Loaded with an empty SDC, because 5_route.sdc names the tree stage's
# reference register as a literal pin, and a delay with a reference pin
# cannot be unset. The project SDC follows the parasitics, as in sign-off,
# since it picks the budgets' reference register from the arrivals of that
# time.
close [open $::env(RESULTS_DIR)/5_empty.sdc w]
load_design $eco_db.odb 5_empty.sdc
file delete $::env(RESULTS_DIR)/5_empty.sdc

# Extracted parasitics from flow/eco_extract.tcl, one SPEF for both
# corners; at global route, the global-route estimates of
# flow/eco_grt_extract.tcl, one SPEF a corner. Read from a SPEF, as the
# routed database's are, they let the edits below by odb stand: with the
# estimates made in this session, the resizer's next command stopped on
# the nets that such an edit had changed (EST-0104).
set spef $::env(RESULTS_DIR)/5_5_eco_route.spef
proc eco_read_spef { } {
  foreach corner { slow fast } {
    if { $::eco_at_grt } {
      read_spef -corner $corner $::env(RESULTS_DIR)/5_1_eco_grt_$corner.spef
    } else {
      read_spef -corner $corner $::spef
    }
  }
}
set ::eco_at_grt $at_grt
eco_read_spef

# SDC AS SIGN-OFF READS IT
set ::clock_tree_built 1
source $::env(CTS_SDC_FILE)
set_propagated_clock [all_clocks]

proc eco_report { label } {
  puts $label
  foreach corner { slow fast } {
    puts "Corner $corner"
    report_checks -path_delay max -scenes $corner -format slack_only -digits 1
    report_checks -path_delay min -scenes $corner -format slack_only -digits 1
  }
  report_tns -digits 1
  report_tns -min -digits 1
  report_check_types -max_slew -max_capacitance
}
eco_report "BEFORE PHYSICAL ECO"

set block [ord::get_db_block]

# STATE BEFORE THE EDITS
# Each instance's master, location and nets, so that the nets of every
# added, removed, resized or moved instance can be routed again.
proc instance_nets { inst } {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && ![$net isSpecial] } {
      lappend nets [$net getName]
    }
  }
  return $nets
}
set before [dict create]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isFiller] } { continue }
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [instance_nets $inst]]
}

# REPAIR
# ECO_LAYER_ADJUSTMENT gives the incremental global route the capacity that
# the level's own global route had (flow/grt_prepare.tcl), and
# ECO_GRT_ALLOW_CONGESTION = 1 lets it end with the overflows that detailed
# routing resolves there. Without them, the stage's incremental route of
# 6,868 nets ran single-threaded for over 42 minutes and was stopped.
if { [info exists ::env(ECO_LAYER_ADJUSTMENT)] && $::env(ECO_LAYER_ADJUSTMENT) ne "" } {
  set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ECO_LAYER_ADJUSTMENT)
}
set grt_end_args {}
if { [info exists ::env(ECO_GRT_ALLOW_CONGESTION)] && $::env(ECO_GRT_ALLOW_CONGESTION) == 1 } {
  set grt_end_args {-allow_congestion -congestion_iterations 30 -verbose}
}
remove_fillers
global_route -start_incremental

# ROOT DELAY
# As CTS_ROOT_DELAY_PS in flow/cts_repair.tcl, on the routed database:
# buffers between the clock port and the tree's root, beside the root,
# until the registers' mean clock arrival at SS has risen by
# ECO_ROOT_DELAY_PS. The new nets have no extracted parasitics here; the
# buffers stand side by side.
# MOVES
# ECO_PHASE = move puts each instance of ECO_MOVES (name, x and y in um,
# one triple an instance) at its new place for the legaliser, and routes
# its nets again, with the nets of ECO_REROUTE_NETS. The moves name cells
# of one routed build: on another build (other threads, other sources) a
# named cell may be missing or stand elsewhere. A move whose cell is
# missing or further than ECO_MOVE_REACH um from its new place is skipped
# with a warning, and with no move applied the reroute list is skipped too.
set moved [dict create]
set moves_applied 0
if { $phase eq "move" } {
  set micron [$block getDbUnitsPerMicron]
  set reach [expr { [info exists ::env(ECO_MOVE_REACH)] ? $::env(ECO_MOVE_REACH) : 20 }]
  foreach { name x y } $::env(ECO_MOVES) {
    set inst [$block findInst $name]
    if { $inst eq "NULL" } {
      utl::warn FLW 977 "ECO move: no instance $name in this build; move skipped."
      continue
    }
    lassign [$inst getLocation] old_x old_y
    set distance [expr { hypot($old_x / double($micron) - $x, $old_y / double($micron) - $y) }]
    if { $distance > $reach } {
      utl::warn FLW 978 [format "ECO move: %s stands %.1f um from (%s, %s), over %s um; move skipped." \
        $name $distance $x $y $reach]
      continue
    }
    $inst setLocation [expr { round($x * $micron) }] [expr { round($y * $micron) }]
    dict set moved [$inst getName] 1
    incr moves_applied
    utl::info FLW 975 "ECO move: $name to ($x, $y) um."
  }
} elseif { $phase eq "size" } {
  # ECO_PHASE = size: setup repair by sizing and Vt alone, timed on the
  # extracted wires of this database, with no cell added or removed and no
  # pin swapped, so that only the resized cells' nets are routed again
  set_dont_use $::env(DONT_USE_CELLS)
  set size_margin [expr { [info exists ::env(ECO_SIZE_SETUP_MARGIN)] ? $::env(ECO_SIZE_SETUP_MARGIN) : 0 }]
  repair_timing -setup -setup_margin $size_margin -skip_buffering -skip_gate_cloning \
    -skip_buffer_removal -skip_pin_swap -verbose
  # ECO_SIZE_HOLD_MARGIN, when set, adds hold repair with delay cells for
  # the endpoints under that margin (in ps) that Vt swaps alone do not
  # mend (flow/hold_vt.tcl)
  if { [info exists ::env(ECO_SIZE_HOLD_MARGIN)] && $::env(ECO_SIZE_HOLD_MARGIN) ne "" } {
    unset_dont_use [get_lib_cells */HB*]
    repair_timing -hold -hold_margin $::env(ECO_SIZE_HOLD_MARGIN) -verbose
  }
} elseif { $phase eq "root" } {
if { $::env(ECO_ROOT_DELAY_PS) > 0 } {
  set start [mean_clock_arrival clk slow]
  set root [get_cells clkbuf_0_clk]
  lassign [[sta::sta_to_db_inst $root] getLocation] root_x root_y
  set micron [$block getDbUnitsPerMicron]
  for { set count 0 } { $count < 20 } { incr count } {
    set added [expr { [mean_clock_arrival clk slow] - $start }]
    if { $added >= $::env(ECO_ROOT_DELAY_PS) - 10 } { break }
    set port_net [[$block findBTerm clk] getNet]
    insert_buffer -net [get_nets [$port_net getName]] -buffer_cell $::env(CTS_ROOT_DELAY_CELL) \
      -buffer_name clk_root_delay -net_name clk_root_delay_net \
      -location [list [expr { $root_x / double($micron) }] [expr { $root_y / double($micron) }]]
  }
  utl::info FLW 973 [format "Root delay: %d buffers add %.1f ps to the mean clock arrival at SS (target %s ps)." \
    $count [expr { [mean_clock_arrival clk slow] - $start }] $::env(ECO_ROOT_DELAY_PS)]
}
if { $scan_ends } {
  source $::env(FLOW_DIR)/scan_ends.tcl
}
if { $port_clock } {
  source $::env(FLOW_DIR)/port_clock.tcl
}
if { $sram_delays } {
  source $::env(FLOW_DIR)/sram_delay.tcl
}
if { $split_first } {
  set_dont_use $::env(DONT_USE_CELLS)
  source $::env(FLOW_DIR)/eco_split.tcl
}
} elseif { $phase eq "repair" } {
set_dont_use $::env(DONT_USE_CELLS)
# ECO_PORT_HOLD_STRIP, a list of patterns, takes the delay cells off the
# port branches of the matching endpoints, for port_hold_repair to build
# again (flow/port_hold.tcl). The nets that it joins keep extracted
# parasitics that no longer hold: they get placement estimates below.
set stale_nets {}
if { [info exists ::env(ECO_PORT_HOLD_STRIP)] && [string trim $::env(ECO_PORT_HOLD_STRIP)] ne "" } {
  source $::env(FLOW_DIR)/port_hold.tcl
  lappend stale_nets {*}[port_hold_strip $::env(ECO_PORT_HOLD_STRIP)]
}
# ECO_REPAIR_PARASITICS = placement: the nets that repair changes get
# placement estimates, and every other net keeps its extracted parasitics
# (read again over the estimate), rather than the global router's routes,
# some of whose guides miss pins of their nets. It was set against a stop
# with GRT-0703 in the stage's port hold repair, which came from
# remove_buffers instead (flow/port_hold.tcl), so it is not shown to be
# needed; the stage's repair phase runs with it. The routes of the changed
# nets are still made by the incremental global route below.
if { ([info exists ::env(ECO_REPAIR_PARASITICS)] && $::env(ECO_REPAIR_PARASITICS) eq "placement")
     || [llength $stale_nets] > 0 } {
  estimate_parasitics -placement
  eco_read_spef
  utl::info FLW 1043 "Repair on extracted parasitics, with placement estimates for the nets that it changes."
}
if { [llength $stale_nets] > 0 } {
  foreach name [lsort -unique $stale_nets] {
    est::estimate_parasitic_net [get_nets $name]
  }
  utl::info FLW 1044 "Placement estimates for [llength [lsort -unique $stale_nets]] nets of the port hold strip."
  eco_report "AFTER PORT HOLD STRIP"
}
# ECO_REPAIR_DESIGN = 0 leaves slew and capacitance to the splits: on the
# stage, repair_design with the flow's margins put 124 buffers on nets that
# sign-off's electrical check passes.
if { ![info exists ::env(ECO_REPAIR_DESIGN)] || $::env(ECO_REPAIR_DESIGN) != 0 } {
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose
}
if { !$split_first } {
  source $::env(FLOW_DIR)/eco_split.tcl
}
# ECO_SETUP_SKIP_BUFFERING = 1 repairs setup by sizing and Vt alone. A
# repair phase after a root phase stopped in its buffering with RSZ-0074
# on the stage (net _32479_: a global route that reaches 1 of its 4 pins),
# since the nets that the root phase left alone keep guides that no longer
# match their pins.
set setup_args {}
if { [info exists ::env(ECO_SETUP_SKIP_BUFFERING)] && $::env(ECO_SETUP_SKIP_BUFFERING) == 1 } {
  set setup_args -skip_buffering
}
repair_timing -setup -setup_margin 0 -skip_buffer_removal {*}$setup_args -verbose
# The hold cells are freed for hold repair only: freed before
# repair_design, they served as its slew buffers, and the top-hat
# partition's dn_valid lost 275 ps in two HB1xp67 cells (setup -98.2 ps).
unset_dont_use [get_lib_cells */HB*]
# Port-fed endpoints first, since repair_timing leaves those whose delay
# cells would take more setup than their path has (flow/port_hold.tcl)
source $::env(FLOW_DIR)/port_hold.tcl
port_hold_repair 5 5 {BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R HB1xp67_ASAP7_75t_L HB1xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L
  HB2xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
# The port-fed endpoints that port_hold_repair left can't meet hold with
# their setup kept. repair_timing keeps a pass's cells only if the worst
# hold slack improves, so with them as the worst the stage's hold repair
# kept 10 cells for 639 endpoints (worst -19.5 ps at u_receiver.arrived[2]).
# Their hold checks are set aside while it runs, and restored after it.
if { [llength $::port_hold_left] > 0 } {
  set_false_path -hold -to $::port_hold_left
}
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
if { [llength $::port_hold_left] > 0 } {
  unset_path_exceptions -hold -to $::port_hold_left
}
}

# LEGALISATION OF WHAT CHANGED
# A master swapped for its twin of another Vt has the same outline and pins,
# so it is neither legalised nor routed again
proc vt_twin { master_name } {
  return [regsub {_ASAP7_75t_(R|L|SL)$} $master_name {}]
}
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name]
       && [vt_twin [lindex [dict get $before $name] 0]] eq [vt_twin [[$inst getMaster] getName]]
       && ![dict exists $moved $name] } {
    if { [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend changed $inst
  }
}
utl::info FLW 970 "Physical ECO: [llength $changed] new or resized instances to legalise."
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# WIRES TO ROUTE AGAIN
set reroute [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [[$inst getMaster] isFiller] } { continue }
  if { ![dict exists $before $name] } {
    foreach net [instance_nets $inst] { dict set reroute $net 1 }
    continue
  }
  lassign [dict get $before $name] master location nets
  if { [vt_twin $master] ne [vt_twin [[$inst getMaster] getName]] || $location ne [$inst getLocation] } {
    foreach net [concat $nets [instance_nets $inst]] { dict set reroute $net 1 }
  } elseif { $nets ne [instance_nets $inst] } {
    # Same cell at the same place: only the nets that it left or joined,
    # not the 300 others of an SRAM whose clock pin moved to a new net
    set now [instance_nets $inst]
    foreach net $nets { if { $net ni $now } { dict set reroute $net 1 } }
    foreach net $now { if { $net ni $nets } { dict set reroute $net 1 } }
  }
}
foreach name [dict keys $before] {
  if { [$block findInst $name] eq "NULL" } {
    foreach net [lindex [dict get $before $name] 2] { dict set reroute $net 1 }
  }
}
if { $phase eq "move" && $moves_applied == 0 } {
  utl::warn FLW 979 "ECO move: no move applied; ECO_REROUTE_NETS skipped."
} elseif { $phase eq "move" && [info exists ::env(ECO_REROUTE_NETS)] } {
  # Names as the database spells them, backslashes included
  foreach name [split [string trim $::env(ECO_REROUTE_NETS)]] {
    if { $name eq "" } { continue }
    set net [$block findNet $name]
    if { $net eq "NULL" } {
      utl::error FLW 976 "ECO_REROUTE_NETS names no net $name."
    }
    dict set reroute [$net getName] 1
  }
}
# With ECO_REROUTE_ALL = 1 every signal and clock net is routed again on
# its global-route guides. On the top-hat partition, 116 port hold cells
# routed incrementally left 238 violations round the new cells after the
# router's passes, and the mend's rounds then grew (692 violations, 9,480
# nets in round 2), since the held wires of the neighbours leave the new
# pins no room.
# ECO_ROOT_REROUTE_ALL = 1 does the same in the root phase. The stage's root
# phase, routed incrementally in the clean-checkout build, stopped five
# times on pins without access (DRT-1231) of nets that it had not touched,
# then held 1,393 violations along the clock and split nets whose wires it
# had removed from its sixth pass to its fifteenth
# (runs/2026-12-28-clean-checkout-build.rst).
set reroute_all_var [expr { $phase eq "root" ? "ECO_ROOT_REROUTE_ALL" : "ECO_REROUTE_ALL" }]
if { !$at_grt && $phase ni {move size} && [info exists ::env($reroute_all_var)] && $::env($reroute_all_var) == 1 } {
  foreach net [$block getNets] {
    if { ![$net isSpecial] } { dict set reroute [$net getName] 1 }
  }
}
set destroyed 0
foreach name [dict keys $reroute] {
  set net [$block findNet $name]
  if { $net eq "NULL" } { continue }
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
utl::info FLW 971 "Physical ECO: wires of $destroyed nets removed for routing again."
global_route -end_incremental {*}$grt_end_args
estimate_parasitics -global_routing
eco_report "AFTER PHYSICAL ECO, GLOBAL ROUTES"
if { $at_grt } {
  file delete $::env(RESULTS_DIR)/5_1_eco_grt_slow.spef $::env(RESULTS_DIR)/5_1_eco_grt_fast.spef
  orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
  orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
  utl::info FLW 1045 "ECO phase $phase at global route written to 5_1_grt.odb."
  exit 0
}
# ECO_STOP_AT_GLOBAL_ROUTE = 1 ends a trial here, with nothing written
if { [info exists ::env(ECO_STOP_AT_GLOBAL_ROUTE)] && $::env(ECO_STOP_AT_GLOBAL_ROUTE) == 1 } {
  utl::info FLW 1039 "Physical ECO trial ended at global route; nothing written."
  exit 0
}

# DETAILED ROUTE AND FILL
set route_args [list -output_drc $::env(REPORTS_DIR)/5_5_eco_route_drc.rpt -verbose 1]
foreach { var flag } { dbProcessNode -db_process_node OR_SEED -or_seed OR_K -or_k \
                       VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer \
                       VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer \
                       DETAILED_ROUTE_END_ITERATION -droute_end_iter } {
  if { [info exists ::env($var)] && $::env($var) ne "" } {
    lappend route_args $flag $::env($var)
  }
}
# Routed through the mend's procedures, which get past DRT-1231 (a pin
# without access point on an untouched net, seen here on the top-hat
# partition) and reroute round what violations are left
set ::drt_mend_procs_only 1
source $::env(FLOW_DIR)/drt_mend.tcl
drt_mend_route $route_args
drt_mend $::env(REPORTS_DIR)/5_5_eco_route_drc.rpt
if { ![design_is_routed -verbose] } {
  orfs_write_db $::env(RESULTS_DIR)/5_5_eco_route_unrouted.odb
  utl::error FLW 972 "Unrouted nets after the physical ECO (database in 5_5_eco_route_unrouted.odb)."
}
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
file delete $spef
