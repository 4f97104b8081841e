# Every DFFHQN becomes the SDFH of the same drive and threshold. SDFH has
# QN like DFFHQN, so no logic changes. The scan enable joins now, and the
# chains are stitched by location after global placement. odb swaps only
# masters with equal pin counts, so each flop is built anew under its name.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set replaced 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![regexp {^DFFHQNx([123])_ASAP7_75t_(.+)$} $master_name -> drive flavour] } {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  if { $scan_master == "NULL" } {
    utl::error FLW 930 "No scan flop for $master_name."
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] != "NULL" && [$iterm getSigType] ni { POWER GROUND } } {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  foreach { pin net } $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr replaced
}

set left {}
foreach inst [$block getInsts] {
  if { [regexp {^DFF} [[$inst getMaster] getName]] } {
    lappend left "[$inst getName] ([[$inst getMaster] getName])"
  }
}
if { [llength $left] > 0 } {
  utl::error FLW 932 "Flops without a scan twin: [join [lrange $left 0 9] {, }]"
}
utl::info FLW 933 "Replaced $replaced flops by scan flops."

# The functional SDC holds scan_en and test_mode by case analysis, which
# stops repair from buffering the scan enable (one net to every flop). The
# flow's own copy of the SDC, written after this step, leaves both free, so
# shift paths are repaired too. Sign-off reads the committed SDC by mode.
unset_case_analysis [get_ports {scan_en test_mode}]

