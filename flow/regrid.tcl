# GRID REBUILT ON A PLACED DATABASE
#
# Removes the partition's power grid from the database after the clock
# tree and builds it again with the grid script of the current flow
# (PDN_TCL), leaving cells, tree and placement as they were. It served once:
# the stage placed with the grid of six-cut rail stacks, whose global route
# had no overflow, took the grid of three-cut stacks after global route,
# since the rebuild from its floorplan with that grid overflowed over the
# input banks (runs/2026-12-26-regrid-and-route.rst). The guides stay as
# they were, made round the old stacks. It reads and writes REGRID_STAGE.odb
# (5_1_grt by default).
source $::env(SCRIPTS_DIR)/load.tcl
set stage [expr { [info exists ::env(REGRID_STAGE)] ? $::env(REGRID_STAGE) : "5_1_grt" }]
load_design $stage.odb $stage.sdc
set block [ord::get_db_block]
proc grid_count { block } {
  set wires 0
  foreach net [$block getNets] {
    if { [$net isSpecial] } {
      foreach swire [$net getSWires] { incr wires [llength [$swire getWires]] }
    }
  }
  return $wires
}
utl::info FLW 990 "Grid shapes before: [grid_count $block]"
pdngen -ripup
pdngen -reset
utl::info FLW 991 "Grid shapes after ripup: [grid_count $block]"
source $::env(PDN_TCL)
pdngen
utl::info FLW 992 "Grid shapes rebuilt: [grid_count $block]"
check_placement
orfs_write_db $::env(RESULTS_DIR)/$stage.odb
