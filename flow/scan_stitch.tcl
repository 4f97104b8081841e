# Chains are stitched by location, one a clock domain: scan_in[0] and
# scan_out[0] for clk, [1] for ring_clk. Each chain snakes through bands of
# the core so that neighbouring flops follow each other.
source $::env(FLOW_DIR)/scan_lib.tcl

set block [ord::get_db_block]
set band [expr { 10 * [$block getDbUnitsPerMicron] }]
set domains [dict create clk {} ring_clk {}]
foreach inst [$block getInsts] {
  if { ![regexp {^SDFH} [[$inst getMaster] getName]] } {
    continue
  }
  set root [clock_root_port [$inst findITerm CLK]]
  if { ![dict exists $domains $root] } {
    utl::error FLW 942 "Scan flop [$inst getName] is clocked from '$root', not clk or ring_clk."
  }
  dict lappend domains $root $inst
}
stitch_chain [dict get $domains clk] {scan_in[0]} {scan_out[0]} $band
stitch_chain [dict get $domains ring_clk] {scan_in[1]} {scan_out[1]} $band
