source $::env(CHIP_GEOMETRY)

# partitions and the statistics memory
foreach placement $chip_placements {
  lassign $placement inst master x y orient
  place_macro -macro_name $inst -location [list $x $y] -orientation $orient
}

# the cut across the memory's channel
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
foreach box $chip_blockages {
  lassign $box x0 y0 x1 y1
  odb::dbBlockage_create $block [expr {round($x0 * $micron)}] [expr {round($y0 * $micron)}] \
    [expr {round($x1 * $micron)}] [expr {round($y1 * $micron)}]
}
