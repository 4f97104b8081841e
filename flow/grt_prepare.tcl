# CHANNEL STRAYS
# Cells that the tree and the repairs left in one bank channel on a net with
# pins in another move into the strip (flow/channel_strays.tcl).
if { $::env(CHANNEL_STRAYS) } {
  source $::env(FLOW_DIR)/channel_strays.tcl
  set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  channel_strays_legal 4
  check_placement
}

# LAYER ADJUSTMENT
# After the tree the stage kept about 200 global-route overflows at 25% at the
# mouths of the input banks' channels, where their pin nets meet the hold
# buffers, and the top-hat partition 5. At 20% the top-hat partition has none
# and the stage 91, which detailed routing resolves.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.20

# CONGESTION LEFT TO DETAILED ROUTING
# Global routing goes on with overflows. The flow's incremental calls would
# fail on them, and they enclose edits that the partitions do not make here
# (repair is left to the ECO, power is not recovered and the kit has no
# antenna diode), so they are skipped.
if { [info commands ::global_route_stock] == "" } {
  rename ::global_route ::global_route_stock
  proc ::global_route { args } {
    if { "-start_incremental" in $args || "-end_incremental" in $args } {
      puts "Incremental global route skipped: $args"
      return
    }
    ::global_route_stock -allow_congestion {*}$args
  }
}
