source [file join [file dirname [info script]] setup.tcl]
package require json

# the held nets are the bundle's, since the trunk's own nets are held too
set manifest [json::json2dict [calamansi::read_text $::env(TRUNK_BUNDLE)/manifest.json]]
read_db $::env(TRUNK_ROUTED)
calamansi::check_guides -tree $::env(TRUNK_TREE) -tolerance 0.10 \
  -dont_touch $::env(TRUNK_BUNDLE)/floorplan.def -nets [dict get $manifest dont_touch_nets] \
  -report $::env(TRUNK_REPORT)
