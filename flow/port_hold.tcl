# HOLD AT PORT-FED ENDPOINTS
#
# A register fed straight from an input port is judged against a budget
# that counts from the registers' mean clock arrival, while its own branch
# of the tree scales differently between SS and FF. In the stage after the
# tree, u_receiver.arrived[17] had 62.5 ps of setup at SS and -12.8 ps of
# hold at FF, and repair_timing left it and 38 others (RSZ-0064): its delay
# cells took more setup than the path had. This procedure tries each cell of
# a list on the port's own branch of the path (port_hold_target), in rounds,
# and keeps the one that meets the branch's hold with the most setup left;
# where none does, the one that buys the most hold for the setup it takes,
# while setup stays met. It reports what it could not mend.

proc port_hold_pins { margin } {
  set pins {}
  foreach port [all_inputs -no_clocks] {
    foreach pin [get_fanout -from $port -endpoints_only -flat] {
      # Output ports among the endpoints are left to the level above
      if { [llength [get_ports -quiet [get_full_name $pin]]] } { continue }
      set hold [get_property $pin slack_min]
      if { $hold ne "" && $hold < $margin } {
        dict set pins [get_full_name $pin] $pin
      }
    }
  }
  return [dict values $pins]
}

# Where the delay goes: the input pin of the last gate with more than one
# input on the endpoint's worst hold path from its port, where the port's
# data meets the paths from inside, so that those keep their setup. In the
# top-hat partition's routed run, cells at the D pins of u_slave.head_data
# and spare_data left -14 to -33 ps of hold there with 6 to 12 ps of setup,
# all of it on the paths from inside. The gate must drive the endpoint alone:
# with the cell at the first such gate from the port, endpoints of
# u_output.m_axis_tdata went from 14.5 ps of setup to -49 to -78 ps. Otherwise,
# and on a path of buffers only, the cell goes at the endpoint.
proc port_hold_target { pin } {
  set target $pin
  foreach end [find_timing_paths -to $pin -path_delay min -group_path_count 1] {
    foreach step [lrange [[$end path] pins] 1 end] {
      if { [get_property $step direction] ne "input" } { continue }
      if { [catch { get_cells -quiet -of_objects $step } inst] || [llength $inst] == 0 } { break }
      if { [llength [get_pins -of_objects $inst -filter "direction == input"]] > 1 } {
        set output [get_pins -of_objects $inst -filter "direction == output"]
        set loads [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"]
        if { [llength $output] == 1 && [llength $loads] == 1 } {
          set target $step
        }
        break
      }
    }
  }
  return $target
}

# One cell between the endpoint and its net; insert_buffer appends a number
# to the name, so the name comes from the instance it returns
proc port_hold_insert { cell pin index x y } {
  set inst [insert_buffer -buffer_cell $cell -load_pins [list $pin] \
    -buffer_name port_hold_$index -net_name port_hold_${index}_net \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]]
  return [get_full_name $inst]
}

# A trial cell goes by database edits: its loads back on its input net,
# then the cell and its output net deleted. remove_buffers merges the two
# nets, and the incremental global route then merges their routes, which
# stopped with GRT-0703 on the stage's net11155, whose guides miss a pin.
proc port_hold_remove { name } {
  set inst [[ord::get_db_block] findInst $name]
  if { $inst eq "NULL" } {
    utl::error FLW 986 "Trial cell $name is not in the database."
  }
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if { [$iterm getInst] eq $inst } { continue }
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# Worst setup and hold slack of the endpoint's paths through one pin, over
# both corners
proc port_hold_branch { pin through } {
  set setup [get_property [lindex [find_timing_paths -through $through -to $pin -path_delay max] 0] slack]
  set hold [get_property [lindex [find_timing_paths -through $through -to $pin -path_delay min] 0] slack]
  return [list $setup $hold]
}

# The delay cells already on a port-fed branch, from the hold repairs of
# the flow's earlier steps: HB4xp67 cells take about three times their FF
# delay at SS, where BUFx2_ASAP7_75t_SL takes about twice. In the stage's
# clean-checkout build, u_receiver.arrived[7] carried two HB4xp67_ASAP7_75t_R
# (67.6 ps at FF, 205.7 ps at SS) and missed hold by 35.8 ps at FF with
# 90.8 ps of setup at SS. port_hold_strip takes the HB* cells with a single
# load off the worst hold path from the port to each endpoint whose instance
# matches one of the patterns, so that port_hold_repair builds the branch
# again from the cells that buy the most hold for the setup they take. It
# returns the nets that now drive the endpoints' branches, whose extracted
# parasitics no longer hold.
proc port_hold_strip { patterns } {
  set block [ord::get_db_block]
  set stripped {}
  set nets [dict create]
  set ends [dict create]
  foreach port [all_inputs -no_clocks] {
    foreach pin [get_fanout -from $port -endpoints_only -flat] {
      if { [llength [get_ports -quiet [get_full_name $pin]]] } { continue }
      set name [get_full_name $pin]
      foreach pattern $patterns {
        if { [string match $pattern $name] } { dict set ends $name $pin }
      }
    }
  }
  dict for { name pin } $ends {
    set path [lindex [find_timing_paths -to $pin -path_delay min -group_path_count 1] 0]
    if { $path eq "" } { continue }
    set cells {}
    foreach step [[$path path] pins] {
      if { [get_property $step direction] ne "output" } { continue }
      if { [catch { get_cells -quiet -of_objects $step } inst] || [llength $inst] == 0 } { continue }
      if { ![string match HB* [get_property $inst ref_name]] } { continue }
      set loads [get_pins -quiet -of_objects [get_nets -of_objects $step] -filter "direction == input"]
      if { [llength $loads] != 1 } { continue }
      lappend cells [get_full_name $inst]
    }
    foreach cell $cells {
      set inst [$block findInst $cell]
      if { $inst eq "NULL" } { continue }
      dict set nets [[[$inst findITerm A] getNet] getName] 1
      port_hold_remove [$inst getName]
      lappend stripped $cell
    }
  }
  utl::info FLW 987 "Port hold strip: [llength $stripped] delay cells taken off the port branches of [dict size $ends] endpoints."
  # A recorded net is gone where a cell ahead of it came off later (a cell
  # shared by several endpoints' branches, which had one load left)
  set joined {}
  foreach name [dict keys $nets] {
    if { [$block findNet $name] ne "NULL" } { lappend joined $name }
  }
  return $joined
}

# PORT_HOLD_ROUNDS cells at most on each endpoint (8 if unset). Each round
# targets the endpoint's worst hold path and judges every cell of the list
# on the paths through the target pin (the branch), since an endpoint with
# several port branches keeps the hold slack of the others: in the top-hat
# partition's second round, every cell at u_slave.spare_data[5]'s tvalid
# branch left the endpoint at -22.4 ps of hold, set by another branch.
# A cell that meets the branch's hold keeps the most setup; where none
# does, the one that buys the most hold for the setup it takes. The delay
# cells' SS delay is two to three times their FF delay (on that branch,
# BUFx2_ASAP7_75t_L gained 9.3 ps of hold at FF for 20.7 ps of setup at
# SS, HB4xp67_ASAP7_75t_R 35.1 for 107.9), and the branch's window is the
# setup it has at SS against the hold it lacks at FF. The rule of the first
# version, the largest hold gain in each of three rounds, spent the window
# on the cells with the highest ratio. Trials of this procedure alone, on
# extracted databases without routing (runs/2026-12-28-clean-checkout-build.rst):
# on the stage's root-phase database it left the same 34 of 38 endpoints,
# the worst at -6.8 ps of hold against -9.7 with the first rule (111 cells
# against 39; 16 rounds gave the same as 8); on the top-hat partition's
# second-round database it mended 5 of 70 endpoints against 4.
proc port_hold_repair { hold_margin setup_margin cells } {
  set ::port_hold_left {}
  set rounds [expr { [info exists ::env(PORT_HOLD_ROUNDS)] ? $::env(PORT_HOLD_ROUNDS) : 8 }]
  set block [ord::get_db_block]
  set mended 0
  set left 0
  set index 0
  foreach pin [port_hold_pins $hold_margin] {
    set name [get_full_name $pin]
    for { set round 0 } { $round < $rounds } { incr round } {
      set hold [get_property $pin slack_min]
      set setup [get_property $pin slack_max]
      if { $hold >= $hold_margin } { break }
      set target [port_hold_target $pin]
      lassign [port_hold_branch $pin $target] branch_setup branch_hold
      set iterm [sta::sta_to_db_pin $target]
      lassign [$iterm getAvgXY] found x y
      set best ""
      set best_key ""
      foreach cell $cells {
        set buffer [port_hold_insert $cell $target $index $x $y]
        set new_hold [get_property $pin slack_min]
        set new_setup [get_property $pin slack_max]
        lassign [port_hold_branch $pin $target] new_branch_setup new_branch_hold
        port_hold_remove $buffer
        # A cell on the port's branch may leave the endpoint's setup, set by
        # paths from inside, where it was: in the top-hat partition's ECO,
        # u_slave.head_data[22] had 4.4 ps of setup from s_axis_tvalid
        # through the enable logic, below the margin, and every cell on the
        # s_axis_tdata branch was refused for it (-22.8 ps of hold left).
        # A cell is kept if setup stays above the margin or loses under
        # 0.5 ps.
        set gain [expr { $new_branch_hold - $branch_hold }]
        if { $gain <= 0.0 || $new_hold < $hold } { continue }
        if { $new_setup < $setup_margin && $new_setup < $setup - 0.5 } { continue }
        # Meeting the branch's hold counts first, with the setup left, then
        # the hold bought for each picosecond of setup taken on the branch
        if { $new_branch_hold >= $hold_margin } {
          set key [list 1 $new_setup]
        } else {
          set cost [expr { max($branch_setup - $new_branch_setup, 0.5) }]
          set key [list 0 [expr { $gain / $cost }]]
        }
        if { $best eq "" || [lindex $key 0] > [lindex $best_key 0]
             || ([lindex $key 0] == [lindex $best_key 0] && [lindex $key 1] > [lindex $best_key 1]) } {
          set best $cell
          set best_key $key
        }
      }
      if { $best eq "" } { break }
      port_hold_insert $best $target $index $x $y
      incr index
    }
    set hold [get_property $pin slack_min]
    if { $hold >= $hold_margin } {
      incr mended
    } else {
      incr left
      lappend ::port_hold_left $pin
      utl::warn FLW 981 [format "Port-fed endpoint %s keeps %.1f ps of hold (setup %.1f ps)." \
        $name $hold [get_property $pin slack_max]]
    }
  }
  utl::info FLW 980 "Port hold: $mended endpoints mended with $index cells, $left left."
}
