source [file join [file dirname [info script]] mini_setup.tcl]

read_db $work/routed.odb
set tree $::env(TREE)
calamansi::check_guides -tree $tree -dont_touch $work/bundle/floorplan.def \
  -report $work/route/check_[file rootname [file tail $tree]].txt
