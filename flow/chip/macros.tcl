source $::env(CHIP_GEOMETRY)

# partitions and the statistics memory
foreach placement $chip_placements {
  lassign $placement inst master x y orient
  place_macro -macro_name $inst -location [list $x $y] -orientation $orient
}

# bottom row
# The core is the whole die, so the VSS rail of the row at y = 0 lies half
# outside it and the grid reaches it by no via. The row is removed before
# taps and end cells are placed.
set block [ord::get_db_block]
foreach row [$block getRows] {
  if {[lindex [$row getOrigin] 1] == [[$block getDieArea] yMin]} {
    puts "macros: removing row [$row getName]"
    odb::dbRow_destroy $row
  }
}
