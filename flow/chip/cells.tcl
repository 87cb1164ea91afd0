source $::env(CHIP_GEOMETRY)

# clock logic and held-net ends on free sites next to their targets
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set site_width [expr {round(0.054 * $micron)}]
set row_height [expr {round(0.27 * $micron)}]

proc overlaps {block inst x y} {
  set master [$inst getMaster]
  set x1 [expr {$x + [$master getWidth]}]
  set y1 [expr {$y + [$master getHeight]}]
  foreach other [$block getInsts] {
    if {$other eq $inst || ![$other isPlaced]} continue
    set box [$other getBBox]
    if {[$box xMin] < $x1 && [$box xMax] > $x && [$box yMin] < $y1 && [$box yMax] > $y} {
      return 1
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] < $x1 && [$box xMax] > $x && [$box yMin] < $y1 && [$box yMax] > $y} {
      return 1
    }
  }
  return 0
}

foreach cell $chip_fixed_cells {
  lassign $cell name x y
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "cells: no instance $name"
  }
  set px [expr {round($x * $micron / $site_width) * $site_width}]
  set py [expr {round($y * $micron / $row_height) * $row_height}]
  set orient [expr {($py / $row_height) % 2 ? "MX" : "R0"}]
  while {[overlaps $block $inst $px $py]} {
    set px [expr {$px + $site_width}]
  }
  $inst setOrient $orient
  $inst setLocation $px $py
  $inst setPlacementStatus FIRM
}
