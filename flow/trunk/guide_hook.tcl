# sourced by the chip's finish.tcl after global routing, before detailed routing
lappend auto_path [file normalize [file join [file dirname [info script]] .. .. tcl]]
package require calamansi

calamansi::merge_guides -router $out/5_1_route.guide -tree $::env(TRUNK_TREE) \
  -out $out/5_1_merged.guide
read_guides $out/5_1_merged.guide
