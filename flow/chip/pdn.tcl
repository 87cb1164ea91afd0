# global connection skips dont-touch cells, so they are released for it
set held_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend held_cells $inst
    $inst setDoNotTouch 0
  }
}
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
foreach inst $held_cells {
  $inst setDoNotTouch 1
}

set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}

# top grid: rails and M5 straps in the channels, M6 and M7 straps over everything
define_pdn_grid -name {top} -voltage_domains {CORE}
add_pdn_stripe -grid {top} -layer {M1} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {top} -layer {M2} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {top} -layer {M5} -width {0.12} -spacing {0.072} -pitch {5.4} -offset {0.3}
add_pdn_stripe -grid {top} -layer {M6} -width {0.288} -spacing {0.096} -pitch {5.4} -offset {1.0}
add_pdn_stripe -grid {top} -layer {M7} -width {0.544} -spacing {0.128} -pitch {10.8} -offset {2.0}
add_pdn_connect -grid {top} -layers {M1 M2}
add_pdn_connect -grid {top} -layers {M2 M5}
add_pdn_connect -grid {top} -layers {M5 M6}
# the default via array between M6 and M7 breaks the deck's V6 spacing
add_pdn_connect -grid {top} -layers {M6 M7} -cut_pitch {0.34 0.08}

# bump mesh
# The chip is fed from area bumps on M9, one a rail every 50 um, over an M8
# and M9 mesh at half that pitch. Fed from the edge pins over M6 alone, the
# partitions' current dropped VDD by 23% in the middle of the die.
add_pdn_stripe -grid {top} -layer {M8} -width {1.6} -spacing {2.0} -pitch {25.0} -offset {4.0}
add_pdn_stripe -grid {top} -layer {M9} -width {1.6} -spacing {2.0} -pitch {25.0} -offset {4.0}
add_pdn_connect -grid {top} -layers {M7 M8}
add_pdn_connect -grid {top} -layers {M8 M9} -cut_pitch {0.114 0.114}

# partitions bring their grid up on M5 pins
define_pdn_grid -name {partitions} -voltage_domains {CORE} -macro -cells {tile coder dmux} \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid {partitions} -layers {M5 M6}

# the statistics memory has its supplies on M4, under the channel's M5 straps
define_pdn_grid -name {memory} -voltage_domains {CORE} -macro -cells {fakeram7_256x32} \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid {memory} -layers {M4 M5}
