source $::env(CHIP_GEOMETRY)

# partitions and the statistics memory
foreach placement $chip_placements {
  lassign $placement inst master x y orient
  place_macro -macro_name $inst -location [list $x $y] -orientation $orient
}
