set here [file dirname [file normalize [info script]]]
set platform $::env(FLOW_HOME)/platforms/asap7
set out $::env(MINI_ODB)

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/fakeram7_256x32.lef
read_verilog $here/mini.v
link_design mini

set block [ord::get_db_block]
set tech [ord::get_db_tech]
proc dbu {um} { return [expr {round($um * 1000)}] }

# floorplan
initialize_floorplan -die_area {0 0 150 120} -core_area {2.16 2.16 147.84 117.72} \
  -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# stand-in partitions, two of them mirrored
foreach {name x y orient} {
  u_part0 10 8 MY
  u_part1 10 70 MY
  u_part2 125 8 R0
  u_part3 125 70 R180
} {
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
  [$block findInst $name] setPlacementStatus FIRM
}
cut_rows -halo_width_x 2 -halo_width_y 2

# blockages across the left channel
odb::dbBlockage_create $block [dbu 2.16] [dbu 54] [dbu 30] [dbu 66]
foreach layer {M4 M5} {
  odb::dbObstruction_create $block [$tech findLayer $layer] \
    [dbu 2.16] [dbu 56] [dbu 24] [dbu 64]
}

# pins
proc pin {name layer x1 y1 x2 y2} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] \
    [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]
  $bpin setPlacementStatus FIRM
}
pin clk_in M5 74.976 0 75.024 0.5
pin hold_in M5 23.016 0 23.064 0.5
pin hold_out M5 23.016 119.5 23.064 120
place_pins -hor_layers M4 -ver_layers M5

# dont-touch wire through the left channel
set net [$block findNet hold_in]
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $net]
$encoder newPath [$tech findLayer M5] FIXED
$encoder addPoint [dbu 23.04] 0
$encoder addPoint [dbu 23.04] [dbu 120]
$encoder end
$net setDoNotTouch 1
$net setWireType FIXED

# cells
global_placement -skip_io -density 0.5
detailed_placement
check_placement

write_db $out
