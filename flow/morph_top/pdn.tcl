# SUPPLY NETS
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}

# TOP GRID
# M8 and M9 carry power over the whole die. The top's own cells in the
# channels and margins take rails on M1 and M2 and M5 straps, which stop at
# the partitions.
define_pdn_grid -name {top} -voltage_domains {CORE} -pins {M9}
add_pdn_stripe -grid {top} -layer {M1} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {top} -layer {M2} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {top} -layer {M5} -width {0.12} -spacing {0.072} -pitch {5.4} -offset {0.3}
# M8 straps every 5.4 um, so that each partition M5 strap gets a via stack
# every 5.4 um: at 10.8 um the stage's own analysis read 4.7% of static drop
# at its register files, most of it along the M5 straps between stacks.
add_pdn_stripe -grid {top} -layer {M8} -width {0.8} -spacing {1.9} -pitch {5.4} -offset {2.0}
add_pdn_stripe -grid {top} -layer {M9} -width {1.6} -spacing {1.6} -pitch {21.6} -offset {4.0}
add_pdn_connect -grid {top} -layers {M1 M2}
add_pdn_connect -grid {top} -layers {M2 M5}
# Default via arrays break the deck's via spacing above M6, so every
# connection through those layers gets an explicit cut pitch. A stack from
# M5 to M8 leaves M6 and M7 pads as tall as the via array, and the deck
# allows M6 at most 640 nm across its direction (M6.W.2: 2,110 markers in
# the top's second sign-off run, with 14-row arrays under the 1.6 um M8
# straps). Four rows give 396 nm pads.
add_pdn_connect -grid {top} -layers {M5 M8} -cut_pitch {0.114 0.114} -max_rows 4
add_pdn_connect -grid {top} -layers {M8 M9} -cut_pitch {0.114 0.114}

# PARTITIONS
# Via stacks from the M8 straps down to every partition M5 strap they cross
define_pdn_grid -name {partitions} -voltage_domains {CORE} -macro \
  -cells {morph_stage morph_tophat} -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid {partitions} -layers {M5 M8} -cut_pitch {0.114 0.114} -max_rows 4
