foreach name {VIEW_ODB VIEW_BLOCKED_LAYERS VIEW_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "views: $name is not set"
  }
}
read_db $::env(VIEW_ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# the partition's own layers are blocked over the whole die, edge strips
# included, because the bloat alone stops at the outermost shape
set die [$block getDieArea]
foreach name $::env(VIEW_BLOCKED_LAYERS) {
  set layer [$tech findLayer $name]
  if {$layer eq "NULL"} {
    error "views: no layer $name"
  }
  odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [$die xMax] [$die yMax]
}

write_abstract_lef -bloat_occupied_layers $::env(VIEW_OUT)
