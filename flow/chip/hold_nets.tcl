# Routes the two held nets alone and turns their wires into special wires.
# The detailed router moves regular wires, dont-touch or FIXED ones
# included, but never a special net.
set held_nets {phase_en rst_coder_sync_n}
set scratch $::env(RESULTS_DIR)/held
file mkdir $scratch
set block [ord::get_db_block]

# guides of the held nets only, so the detailed router routes nothing else
set_routing_layers -signal M2-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route
write_guides $scratch/all.guide
set in [open $scratch/all.guide]
set out [open $scratch/held.guide w]
set keep 0
while {[gets $in line] >= 0} {
  if {!$keep && [lsearch -exact $held_nets $line] >= 0} {
    set keep 1
  }
  if {$keep} {
    puts $out $line
    if {$line eq ")"} {
      set keep 0
    }
  }
}
close $in
close $out
read_guides $scratch/held.guide
detailed_route -output_drc $scratch/held_drc.rpt -verbose 0

# wires to special wires
foreach name $held_nets {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    error "hold_nets: $name was not routed"
  }
  set swire [odb::dbSWire_create $net ROUTED]
  set paths [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set step [odb::new_dbWirePathShape]
  $paths begin $wire
  set count 0
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $step]} {
      set shape [odb::dbWirePathShape_shape_get $step]
      set point [odb::dbWirePathShape_point_get $step]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $swire $via [$point getX] [$point getY] NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] \
          [$shape yMax] NONE
      }
      incr count
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  $net setDoNotTouch 1
  puts "hold_nets: $name held as $count special shapes"
}

# the router's guides go, so later stages start from a clean global route
foreach net [$block getNets] {
  $net clearGuides
}
