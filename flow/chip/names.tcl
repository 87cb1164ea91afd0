# partitions and taps get flat names (u_tile0, u_phase_tap1, ...)
yosys cd chip
foreach {scope cell short} {
  gen_tile u_tile u_tile
  gen_coder u_coder u_coder
  gen_tap u_phase_tap u_phase_tap
  gen_tap u_reset_tap u_reset_tap
} {
  for {set i 0} {$i < 8} {incr i} {
    if {[catch {yosys rename "${scope}\[$i\].$cell" $short$i}]} {
      break
    }
  }
}
yosys cd ..
