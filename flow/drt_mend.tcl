# Detailed-route mend (POST_DETAIL_ROUTE_TCL, or sourced by drt_mend_run.tcl)
#
# The stage's router reached 4 violations in its twelfth pass and kept 3 of
# them through pass 60, all at one corner of input bank 2, where its pin
# edge meets its lower edge. Later passes only repeat the same tiles, so the
# route step ends at DETAILED_ROUTE_END_ITERATION and this script mends what
# is left: it reads the router's final report, removes the wires of every
# net named in a violation and of every net whose global-route guides (or,
# without guides, its pins' bounding box) come within DRT_MEND_REACH um of
# one (the pins' box alone took 430 nets on the stage and 6,032 in a
# physical ECO of the top-hat partition), and routes again with the rest held in place.
# It repeats up to DRT_MEND_ROUNDS times, and stops early after a round that
# removed no violation; violations left after that stay
# listed in the router's report, with a warning, for sign-off to judge.

proc drt_mend_env { name default } {
  if { [info exists ::env($name)] && $::env($name) ne "" } {
    return $::env($name)
  }
  return $default
}

# Violation boxes and net names from a report that detailed_route wrote
proc drt_mend_read_report { path } {
  if { ![file exists $path] } {
    utl::error FLW 960 "No detailed-route report at $path."
  }
  set boxes {}
  set nets {}
  set stream [open $path]
  while { [gets $stream line] >= 0 } {
    set line [string trim $line]
    if { [string match "violation type:*" $line] || $line eq "" } {
      continue
    }
    if { [string match "srcs:*" $line] } {
      foreach token [lrange [split $line " "] 1 end] {
        if { [string match "net:*" $token] } {
          lappend nets [string range $token 4 end]
        }
      }
      continue
    }
    if { [regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} \
            $line -> x0 y0 x1 y1 layer] } {
      lappend boxes [list $x0 $y0 $x1 $y1 $layer]
      continue
    }
    if { [string match "cutSpacing*" $line] || [string match "comment*" $line] } {
      continue
    }
    utl::error FLW 961 "Unread line in $path: $line"
  }
  close $stream
  return [list $boxes [lsort -unique $nets]]
}

# A net named in a report, with or without the escapes that the report adds
proc drt_mend_find_net { block name } {
  set net [$block findNet $name]
  if { $net eq "NULL" } {
    set net [$block findNet [string map {\\ ""} $name]]
  }
  return $net
}

proc drt_mend_route_args { report end_iter } {
  set args [list -output_drc $report -droute_end_iter $end_iter -verbose 1]
  foreach { var flag } { dbProcessNode -db_process_node OR_SEED -or_seed OR_K -or_k \
                         VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer \
                         VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer } {
    if { [info exists ::env($var)] && $::env($var) ne "" } {
      lappend args $flag $::env($var)
    }
  }
  return $args
}

# detailed_route on a routed database can stop with DRT-1231 on a pin of a
# net that was not touched (on the stage, 7 minutes into the first mend
# round). The wires of each net so named are removed too, and the route runs
# again. The stopped attempt leaves the wires that it had written: in the
# stage's physical ECO the second attempt began with their 7,913
# violations, and the third, after a second stop, with 9,960; that route
# was given up after 55 minutes. Every net whose wire the stopped attempt
# wrote or changed therefore loses it too, so that each attempt starts
# from the ECO's own state. In the clean-checkout build the stage's root
# phase stopped at four attempts in a row, on one or two other pins each
# time: up to DRT_MEND_ATTEMPTS (10) attempts are made.
proc drt_mend_wire_signatures { block } {
  set signatures [dict create]
  foreach net [$block getNets] {
    if { [$net isSpecial] } { continue }
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      dict set signatures [$net getName] [list [$wire getId] [$wire count] [$wire length]]
    }
  }
  return $signatures
}

proc drt_mend_route { route_args } {
  set block [ord::get_db_block]
  set attempts [expr { [info exists ::env(DRT_MEND_ATTEMPTS)] ? $::env(DRT_MEND_ATTEMPTS) : 10 }]
  for { set attempt 1 } { $attempt <= $attempts } { incr attempt } {
    set before [drt_mend_wire_signatures $block]
    utl::teeStringBegin
    set failed [catch { detailed_route {*}$route_args } message]
    set output [utl::teeStringEnd]
    if { !$failed } {
      return
    }
    set pins {}
    foreach { match pin } [regexp -all -inline {Pin (\S+) does not have access point} $output] {
      lappend pins $pin
    }
    if { [llength $pins] == 0 } {
      error $message
    }
    set reset 0
    foreach net [$block getNets] {
      if { [$net isSpecial] } { continue }
      set wire [$net getWire]
      if { $wire eq "NULL" } { continue }
      set name [$net getName]
      if { ![dict exists $before $name] || [dict get $before $name] ne [list [$wire getId] [$wire count] [$wire length]] } {
        odb::dbWire_destroy $wire
        incr reset
      }
    }
    foreach pin [lsort -unique $pins] {
      set iterm [$block findITerm $pin]
      if { $iterm eq "NULL" } {
        utl::error FLW 967 "Pin $pin of DRT-1231 is not in the design."
      }
      set net [$iterm getNet]
      if { $net ne "NULL" && [$net getWire] ne "NULL" } {
        odb::dbWire_destroy [$net getWire]
      }
    }
    utl::info FLW 968 "Detailed route stopped at [llength $pins] pins without access\
      (DRT-1231); their nets' wires removed, and those of $reset nets that the stopped attempt\
      had written, attempt [expr { $attempt + 1 }]."
  }
  utl::error FLW 969 "Detailed route still stops with DRT-1231 after $attempts attempts."
}

proc drt_mend { report } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr { round([drt_mend_env DRT_MEND_REACH 2.0] * $dbu) }]
  set rounds [drt_mend_env DRT_MEND_ROUNDS 3]
  set end_iter [drt_mend_env DRT_MEND_END_ITERATION 20]
  set last -1
  for { set round 1 } { 1 } { incr round } {
    lassign [drt_mend_read_report $report] boxes names
    if { [llength $boxes] == 0 } {
      utl::info FLW 962 "Detailed route has no violations after [expr { $round - 1 }] mend rounds."
      return
    }
    if { $round > $rounds } {
      # The layout goes on to sign-off, whose drc and routing checks judge it
      utl::warn FLW 963 "[llength $boxes] detailed-route violations remain after $rounds mend rounds\
        (listed in $report)."
      return
    }
    # A round that left as many violations as it found ends the mend: in
    # the stage's physical ECO (root phase, every net routed again), each of
    # the three rounds took about an hour and left the one violation that
    # the route had left
    if { $last >= 0 && [llength $boxes] >= $last } {
      utl::warn FLW 959 "[llength $boxes] detailed-route violations remain after [expr { $round - 1 }]\
        mend rounds; the last round removed none (listed in $report)."
      return
    }
    set last [llength $boxes]
    # Nets named in a violation
    set victims {}
    foreach name $names {
      set net [drt_mend_find_net $block $name]
      if { $net eq "NULL" } {
        utl::error FLW 964 "Net $name of the route report is not in the design."
      }
      if { ![$net isSpecial] } {
        dict set victims [$net getName] $net
      }
    }
    # Nets with a wire near a violation
    set windows {}
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      lappend windows [list [expr { round($x0 * $dbu) - $reach }] [expr { round($y0 * $dbu) - $reach }] \
                            [expr { round($x1 * $dbu) + $reach }] [expr { round($y1 * $dbu) + $reach }]]
    }
    # Nets with a global-route guide near a violation, or with no guides
    # and their pins' box near one
    foreach net [$block getNets] {
      if { [$net isSpecial] || [$net getWire] eq "NULL" } { continue }
      set net_boxes {}
      foreach guide [$net getGuides] {
        lappend net_boxes [$guide getBox]
      }
      if { [llength $net_boxes] == 0 } {
        set net_boxes [list [$net getTermBBox]]
      }
      set near 0
      foreach bbox $net_boxes {
        set wx0 [$bbox xMin]; set wy0 [$bbox yMin]; set wx1 [$bbox xMax]; set wy1 [$bbox yMax]
        foreach window $windows {
          lassign $window x0 y0 x1 y1
          if { $wx0 <= $x1 && $wx1 >= $x0 && $wy0 <= $y1 && $wy1 >= $y0 } {
            set near 1
            break
          }
        }
        if { $near } { break }
      }
      if { $near } {
        dict set victims [$net getName] $net
      }
    }
    utl::info FLW 965 "Mend round $round: [llength $boxes] violations, rerouting\
      [dict size $victims] nets."
    dict for { name net } $victims {
      set wire [$net getWire]
      if { $wire ne "NULL" } {
        odb::dbWire_destroy $wire
      }
    }
    drt_mend_route [drt_mend_route_args $report $end_iter]
  }
}

# Sourced with ::drt_mend_procs_only set, the file only defines the procedures
if { ![info exists ::drt_mend_procs_only] } {
  drt_mend [drt_mend_env DRT_MEND_REPORT $::env(REPORTS_DIR)/5_route_drc.rpt]
}
