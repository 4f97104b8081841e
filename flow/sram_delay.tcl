# SRAM CLOCK DELAY (USEFUL SKEW)
# ECO_SRAM_DELAYS lists pairs of a macro instance pattern and a delay in ps
# at SS. Each matching macro's own clock buffers (those of one load each,
# from the macro's clock pin up) get buffers of ECO_SRAM_DELAY_CELL in
# series at the input of the first of them, beside it, until the macro's
# clock arrives that much later; the own buffers still drive their long
# wires. A BUFx2 at the macro's pin itself added 97 ps at SS alone, since
# the pin takes about 20 fF; a chain at the last own buffer's input drove
# the wire from the first and added 191 ps where 103 were measured, since
# a net whose pins change loses its extracted parasitics. Its
# write paths then gain that setup, its read paths lose it (their slack is
# several hundred ps in the stage), and hold at its inputs loses about half
# of it at FF, which the repair phase's hold repair restores.
# Arrivals are midway between early and late, as sign-off reads them.
proc sram_delay_mid { pin corner } {
  expr { ([clock_arrival $pin $corner min] + [clock_arrival $pin $corner max]) / 2.0 }
}

proc sram_delay_clock_pins { inst } {
  set pins {}
  foreach name { clk wclk rclk } {
    set pin [get_pins -quiet "[get_full_name $inst]/$name"]
    if { $pin ne "" } { lappend pins $pin }
  }
  return $pins
}

# The first of the buffers, from the macro's clock pin up, whose output
# nets have one load each
proc sram_delay_own_buffer { iterm } {
  set found "NULL"
  set net [$iterm getNet]
  for { set depth 0 } { $depth < 8 } { incr depth } {
    set driver "NULL"
    set loads 0
    foreach other [$net getITerms] {
      if { [$other isOutputSignal] } { set driver [$other getInst] } else { incr loads }
    }
    if { $driver eq "NULL" || $loads != 1 || ![regexp {^BUF} [[$driver getMaster] getName]] } { break }
    set found $driver
    set net [[$driver findITerm A] getNet]
  }
  return $found
}

set sram_delay_count 0
foreach { pattern target } $::env(ECO_SRAM_DELAYS) {
  set insts [get_cells -quiet -hierarchical $pattern]
  if { $insts eq "" } {
    utl::error FLW 1040 "ECO_SRAM_DELAYS: no instance matches $pattern."
  }
  foreach inst $insts {
    foreach pin [sram_delay_clock_pins $inst] {
      set start [sram_delay_mid $pin slow]
      set driver [sram_delay_own_buffer [sta::sta_to_db_pin $pin]]
      if { $driver eq "NULL" } {
        utl::error FLW 1042 "ECO_SRAM_DELAYS: the clock of [get_full_name $pin] has no buffer of its own."
      }
      set input [get_pins "[$driver getName]/A"]
      lassign [$driver getLocation] px py
      set micron [[ord::get_db_block] getDbUnitsPerMicron]
      set added 0.0
      set cells 0
      while { $added < $target - 5.0 && $cells < 12 } {
        incr sram_delay_count
        insert_buffer -buffer_cell $::env(ECO_SRAM_DELAY_CELL) -load_pins [list $input] \
          -location [list [expr { $px / double($micron) }] [expr { $py / double($micron) }]] \
          -buffer_name sram_delay_$sram_delay_count -net_name sram_delay_net_$sram_delay_count
        incr cells
        set added [expr { [sram_delay_mid $pin slow] - $start }]
      }
      utl::info FLW 1041 [format "SRAM clock delay: %s, %d cells add %.1f ps at SS (target %s ps)." \
        [get_full_name $pin] $cells $added $target]
    }
  }
}
