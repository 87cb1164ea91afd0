source [file join [file dirname [info script]] setup.tcl]

read_db $work/routed.odb
calamansi::check_guides -tree $engine_out/tree.json -dont_touch $work/bundle/floorplan.def \
  -report $work/route/check_guides.txt
