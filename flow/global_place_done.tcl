# Partial blockages over the bank pin channels steer global placement only.
# The legaliser would take them as hard and fail on every cell that global
# placement left inside, so they are removed here.
foreach blockage [[ord::get_db_block] getBlockages] {
  if { [$blockage getMaxDensity] > 0 } {
    odb::dbBlockage_destroy $blockage
  }
}

# Inserted after global placement, since timing-driven placement removes
# every buffer first
if { $::env(CHANNEL_BUFFERS) } {
  source $::env(FLOW_DIR)/channel_buffers.tcl
}

# Cells in one bank channel on a net with pins in another move into the
# strip; the legaliser places them
if { $::env(CHANNEL_STRAYS) } {
  source $::env(FLOW_DIR)/channel_strays.tcl
  channel_strays
}

source $::env(FLOW_DIR)/scan_stitch.tcl
