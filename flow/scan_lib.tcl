# Procedures shared by the scan stitch after global placement
# (scan_stitch.tcl) and the stitch again by clock leaf after the tree
# (scan_restitch.tcl).

# Root port of a clock pin, through buffers, inverters and clock gates
proc clock_root_port { iterm } {
  set net [$iterm getNet]
  for { set depth 0 } { $depth < 32 && $net != "NULL" } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return [$bterm getName]
      }
    }
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } {
        set driver $candidate
      }
    }
    if { $driver == "NULL" } {
      return ""
    }
    set next "NULL"
    foreach input [[$driver getInst] getITerms] {
      if { [$input isInputSignal] && [[$input getMTerm] getName] in { CLK A } } {
        set next [$input getNet]
      }
    }
    set net $next
  }
  return ""
}

proc inst_centre { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Net that feeds the chain from a scan input port, behind its port buffer
proc scan_input_net { port } {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isInputSignal] && [[$inst getMaster] isCore] && [regexp {^BUF} [[$inst getMaster] getName]] } {
      return [[$inst findITerm Y] getNet]
    }
  }
  return $net
}

# Drive a scan output port from the chain's last flop. Back from the port
# through its buffers lies the net that feeds it: the RTL's tie before the
# first stitch, a flop's output after it. The load on that net that leads
# to the port moves to the chain's new last net.
# The chain's last QN net reaches the port through buffers. The walk back
# stops at a net that feeds anything else, and the new end is joined there:
# the restitch once moved a wire buffer that also fed the functional
# inverter of ring_out_data[0], so the port and that output took another
# flop's value.
proc drive_scan_output { port net } {
  set block [ord::get_db_block]
  set load [$block findBTerm $port]
  set feed [$load getNet]
  for { set depth 0 } { $depth < 8 } { incr depth } {
    if { [net_sinks $feed] > 1 } {
      break
    }
    set driver "NULL"
    foreach iterm [$feed getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver == "NULL" } {
      utl::error FLW 940 "Scan output $port has no driver."
    }
    set inst [$driver getInst]
    if { ![regexp {^BUF} [[$inst getMaster] getName]] } {
      break
    }
    set load [$inst findITerm A]
    set feed [$load getNet]
  }
  if { $feed == $net } {
    return
  }
  $load disconnect
  $load connect $net
  remove_dangling_tie $feed
}

proc net_sinks { net } {
  set sinks [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] } {
      incr sinks
    }
  }
  return $sinks
}

proc remove_dangling_tie { net } {
  if { [llength [$net getBTerms]] > 0 } {
    return
  }
  set iterms [$net getITerms]
  if { [llength $iterms] == 1 } {
    set inst [[lindex $iterms 0] getInst]
    if { [regexp {^TIE} [[$inst getMaster] getName]] } {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
    }
  }
}

# A reset that waits for an enable ($_SDFFCE_) does not count
proc chain_end_ok { inst } {
  set name [$inst getName]
  set reset [expr { [string match {*$_SDFF_*} $name] || [string match {*$_SDFFE_*} $name] }]
  return [expr { $reset && ![string match {*stage_first*} $name] }]
}

# The chain ends on the nearest flop with a synchronous reset. A
# synchroniser's first stage would put a metastable value on the output
# port, and a flop without reset would leave it unknown after reset.
proc end_on_reset { ordered } {
  set last [lindex $ordered end]
  if { ![chain_end_ok $last] } {
    for { set index [expr { [llength $ordered] - 2 }] } { $index >= 0 } { incr index -1 } {
      set candidate [lindex $ordered $index]
      if { [chain_end_ok $candidate] } {
        set ordered [lreplace $ordered $index $index]
        lappend ordered $candidate
        break
      }
    }
  }
  return $ordered
}

proc connect_chain { ordered scan_in scan_out } {
  set previous [scan_input_net $scan_in]
  foreach inst $ordered {
    set scan_input [$inst findITerm SI]
    if { [$scan_input getNet] != "NULL" } {
      $scan_input disconnect
    }
    $scan_input connect $previous
    set output [$inst findITerm QN]
    if { [$output getNet] == "NULL" } {
      $output connect [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_out"]
    }
    set previous [$output getNet]
  }
  drive_scan_output $scan_out $previous
  utl::info FLW 941 "Chain $scan_in to $scan_out holds [llength $ordered] flops."
}

proc stitch_chain { flops scan_in scan_out band } {
  set keyed {}
  foreach inst $flops {
    lassign [inst_centre $inst] x y
    set row [expr { $y / $band }]
    set key [expr { $row % 2 == 0 ? $x : -$x }]
    lappend keyed [list $row $key $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }

  set ordered [end_on_reset $ordered]
  connect_chain $ordered $scan_in $scan_out
}
