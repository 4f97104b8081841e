# OWN STATIC IR ESTIMATE FOR A TRIAL GRID (not sign-off)
# Reads a partition's database, rebuilds its grid from IR_GRID (or keeps it
# with IR_GRID=keep), sets each macro's power (IR_MACRO_POWER: master and
# watts pairs), gives the cells the power of the typical corner at an
# activity of 0.2, and feeds VDD from 0.1 um source squares on M5 at x =
# IR_X0 + IR_XP k (or at each x of IR_XS) and y = IR_Y0 + IR_YP k, as the
# top's via stacks feed it.
# Layer resistances are rounded from the kit's extraction figures. The
# figures serve only to compare grids: on the stage's routed database with
# its grid kept, this read 46.4 mV at the register files where sign-off read
# 33.2 mV (runs/2026-12-26-grid-and-clock-gates.rst).
#
#   IR_DB=... IR_GRID=flow/pdn_partition.tcl PDN_STRAP_WIDTH=0.216 PDN_STRAP_PITCH=2.7 \
#   IR_X0=1.668 IR_XP=2.7 IR_Y0=1.196 IR_YP=5.4 IR_OUT=/tmp/g4 openroad -exit -no_init flow/ir_estimate.tcl
foreach f [glob $::env(PLATFORM_DIR)/lib/NLDM/*_RVT_TT_nldm_*.lib*] { read_liberty $f }
read_liberty $::env(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
read_liberty $::env(PLATFORM_DIR)/lib/NLDM/fakeregfile_32x46.lib
read_db $::env(IR_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
foreach {layer ohms} {M1 1.27 V1 17.2 M2 0.83 V2 17.2 M3 0.65 V3 17.2 M4 0.49 V4 11.8 M5 0.46 V5 11.8} {
  [$tech findLayer $layer] setResistance $ohms
}
if { $::env(IR_GRID) ne "keep" } {
  pdngen -ripup
  pdngen -reset
  source $::env(IR_GRID)
  pdngen
}
create_clock -period 888 -name clk [get_ports clk]
set_power_activity -global -activity 0.2
set macro_power [expr { [info exists ::env(IR_MACRO_POWER)] ? $::env(IR_MACRO_POWER) : \
  "fakeregfile_32x46 0.0067 fakeram_256x128 0.0057" }]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [dict exists $macro_power $master] } {
    psm::set_inst_power $inst [sta::cmd_scene] [dict get $macro_power $master]
  }
}
# The supply pins become plain wires, and the source squares the pins
set micron [$block getDbUnitsPerMicron]
set net [$block findNet VDD]
set wire [odb::dbSWire_create $net ROUTED]
foreach port [$net getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
    }
    odb::dbBPin_destroy $pin
  }
}
set pin [odb::dbBPin_create [lindex [$net getBTerms] 0]]
lassign [list [[$block getCoreArea] xMax] [[$block getCoreArea] yMax]] x_max y_max
set xs {}
if { [info exists ::env(IR_XS)] } {
  set xs $::env(IR_XS)
} else {
  for { set x $::env(IR_X0) } { $x * $micron < $x_max } { set x [expr { $x + $::env(IR_XP) }] } {
    lappend xs $x
  }
}
foreach x $xs {
  for { set y $::env(IR_Y0) } { $y * $micron < $y_max } { set y [expr { $y + $::env(IR_YP) }] } {
    set cx [expr { round($x * $micron) }]
    set cy [expr { round($y * $micron) }]
    odb::dbBox_create $pin [$tech findLayer M5] [expr { $cx - 50 }] [expr { $cy - 50 }] [expr { $cx + 50 }] [expr { $cy + 50 }]
  }
}
$pin setPlacementStatus FIRM
set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0
analyze_power_grid -net VDD -voltage_file $::env(IR_OUT).VDD.csv
