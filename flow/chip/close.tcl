# The routed database is read rather than 6_final.odb, which is written
# after extraction, and extraction drops the detailed router's patches.
set out $::env(CHIP_OUT)
read_db $out/5_2_route.odb

# filler cells in every row, so that each n-well reaches a tap
set fillers {}
foreach vt {R L} {
  foreach master {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fillers ${master}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
check_placement -verbose

# supplies of the fillers and of every cell added since the floorplan
# Global connection skips dont-touch cells, so they are released for it.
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

write_db $out/5_3_fillcell.odb
write_def $out/6_final.def

# netlist without fill, decap and tap cells, which have no signal pins
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals [lmap term [$master getMTerms] {
      if {[$term getSigType] in {POWER GROUND}} continue
      set term
    }]
    if {[llength $signals] == 0} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out/6_final.v
