source [file join [file dirname [info script]] mini_setup.tcl]

read_db $work/applied.odb
set block [ord::get_db_block]
foreach {index driver} {0 clk_in 1 clk_in 2 clk_mux 3 clk_mux} {
  set inst [$block findInst ctr_buf_$index]
  if {$inst eq "NULL"} {
    error "ctr_buf_$index is missing"
  }
  if {[$inst getPlacementStatus] ne "FIRM"} {
    error "ctr_buf_$index is [$inst getPlacementStatus], not FIXED"
  }
  foreach {pin net} [list A $driver Y ctr_clk_$index] {
    set found [[$inst findITerm $pin] getNet]
    if {$found eq "NULL" || [$found getName] ne $net} {
      error "ctr_buf_$index/$pin is not on $net"
    }
  }
  set port [[[$block findInst u_part$index] findITerm clk] getNet]
  if {[$port getName] ne "ctr_clk_$index"} {
    error "u_part$index/clk is on [$port getName]"
  }
}
if {[[$block findNet ctr_clk_0] getNonDefaultRule] eq "NULL"} {
  error "ctr_clk_0 has no rule"
}
check_placement

# the rule shows in a DEF dump, so the rejected list's test would see one left behind
write_def $work/applied.def
if {![regexp {NONDEFAULTRULES[^\n]*\n\s*- ctr_ndr_spaced} [calamansi::read_text $work/applied.def]]} {
  error "the DEF dump does not show ctr_ndr_spaced"
}
puts "4 buffers FIXED and connected, rule assigned, placement legal"
