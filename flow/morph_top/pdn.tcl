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
add_pdn_stripe -grid {top} -layer {M8} -width {1.6} -spacing {1.6} -pitch {10.8} -offset {2.0}
add_pdn_stripe -grid {top} -layer {M9} -width {1.6} -spacing {1.6} -pitch {21.6} -offset {4.0}
add_pdn_connect -grid {top} -layers {M1 M2}
add_pdn_connect -grid {top} -layers {M2 M5}
# Default via arrays break the deck's via spacing above M6, so every
# connection through those layers gets an explicit cut pitch.
add_pdn_connect -grid {top} -layers {M5 M8} -cut_pitch {0.114 0.114}
add_pdn_connect -grid {top} -layers {M8 M9} -cut_pitch {0.114 0.114}

# PARTITIONS
# Via stacks from the M8 straps down to every partition M5 strap they cross
define_pdn_grid -name {partitions} -voltage_domains {CORE} -macro \
  -cells {morph_stage morph_tophat} -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid {partitions} -layers {M5 M8} -cut_pitch {0.114 0.114}
