source $::env(FLOW_DIR)/pins.tcl
source $::env(FLOW_DIR)/macros.tcl

# TOP REGISTER CLUSTER
# Reset synchronisers, reset distribution and both return stations stand
# in the south margin beside the clock root, so that one tap serves them.
# The return path then takes two hops, from stage 3 to the cluster and
# from the cluster to the top-hat partition. Global placement with region
# constraints diverged (GPL-0304) in the 8 um margin, so the registers are
# moved into their box after it, and legalisation settles them there.
proc gather_cluster { name patterns centre width } {
  set block [ord::get_db_block]
  lassign [core_box] core_x0 core_y0 core_x1 core_y1
  # The margin ends at the keep-out below the partitions
  set bottom [ord::dbu_to_microns [[[$block findInst u_stage0] getBBox] yMin]]
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if { [$box xMin] <= [[[$block findInst u_stage0] getBBox] xMin] && [$box xMax] >= [[[$block findInst u_stage0] getBBox] xMax] } {
      set bottom [expr { min($bottom, [ord::dbu_to_microns [$box yMin]]) }]
    }
  }
  set height [expr { $bottom - $core_y0 }]
  set members {}
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if { [string match $pattern [$inst getName]] && [[$inst getMaster] isCore] } {
        lappend members $inst
        break
      }
    }
  }
  if { [llength $members] == 0 } {
    utl::error FLW 924 "No instance matches the cluster $name ($patterns)."
  }
  set rows [expr { max(1, int($height / 1.0)) }]
  set columns [expr { int(ceil(double([llength $members]) / $rows)) }]
  set index 0
  foreach inst $members {
    set x [expr { $centre - $width / 2.0 + ($index % $columns + 0.5) * $width / $columns }]
    set y [expr { $core_y0 + ($index / $columns + 0.5) * $height / $rows }]
    $inst setLocation [um_to_dbu $x] [um_to_dbu $y]
    incr index
  }
  utl::info FLW 925 "Cluster $name holds [llength $members] cells around x = [format %.1f $centre] um."
  return $members
}

# GLUE CELLS
# Global placement put the cells between the cluster's registers (the
# inverters from QN to the next station's D, for one) where the registers
# first stood, before they were gathered. In the first run so placed, the
# hop from u_return_station0 to u_return_station1 ran east to x = 1,245 um
# and west to x = 401 um through 15 repeaters. A cell whose signal nets
# reach only cluster members moves to the mean of those members, in rounds,
# so that short chains of such cells follow too.
proc gather_glue { members } {
  set inside [dict create]
  foreach inst $members {
    dict set inside [$inst getName] 1
  }
  set moved 0
  for { set round 0 } { $round < 3 } { incr round } {
    set added {}
    foreach inst [[ord::get_db_block] getInsts] {
      if { [dict exists $inside [$inst getName]] || ![[$inst getMaster] isCore] || [$inst isFixed] } {
        continue
      }
      set sum_x 0
      set sum_y 0
      set count 0
      set outside 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if { $net == "NULL" || [$net getSigType] != "SIGNAL" } {
          continue
        }
        if { [llength [$net getBTerms]] > 0 } {
          incr outside
        }
        foreach other [$net getITerms] {
          set peer [$other getInst]
          if { $peer == $inst } {
            continue
          }
          if { ![dict exists $inside [$peer getName]] } {
            incr outside
            continue
          }
          lassign [$peer getLocation] x y
          set sum_x [expr { $sum_x + $x }]
          set sum_y [expr { $sum_y + $y }]
          incr count
        }
      }
      if { $outside == 0 && $count > 0 } {
        $inst setLocation [expr { $sum_x / $count }] [expr { $sum_y / $count }]
        lappend added [$inst getName]
      }
    }
    foreach name $added {
      dict set inside $name 1
    }
    incr moved [llength $added]
    if { [llength $added] == 0 } {
      break
    }
  }
  utl::info FLW 926 "$moved cells between cluster registers moved to them."
}

lassign [die_box] die_x0 die_y0 die_x1 die_y1
set cluster [gather_cluster clock_root_cluster {u_core_reset.* u_ring_reset.* u_return_station0.* u_return_station1.*} \
  [expr { ($die_x0 + $die_x1) / 2.0 }] 40.0]
gather_glue $cluster

# The rest settles round the gathered registers: with them held in place,
# global placement runs again for every other cell. Without it, cells
# between the stations and the partitions stayed where the registers had
# first been; the hop into u_tophat/ret_data[17] ran through the north
# margin and missed setup by 270 ps at global route.
foreach inst $cluster {
  $inst setPlacementStatus FIRM
}
global_placement -density $::env(PLACE_DENSITY)
foreach inst $cluster {
  $inst setPlacementStatus PLACED
}

source $::env(FLOW_DIR)/global_place_done.tcl
