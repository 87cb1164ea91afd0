source [file join [file dirname [info script]] setup.tcl]

read_db $::env(TRUNK_ROUTED)
calamansi::check_guides -tree $::env(TRUNK_TREE) -tolerance 0.10 \
  -dont_touch $::env(TRUNK_BUNDLE)/floorplan.def -report $::env(TRUNK_REPORT)
