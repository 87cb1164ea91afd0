# sourced by the chip's finish.tcl in place of the stock tree builder
lappend auto_path [file normalize [file join [file dirname [info script]] .. .. tcl]]
package require calamansi

file delete -force $out/4_0_trunk.odb
calamansi::apply -changes $::env(TRUNK_CHANGES) -out $out/4_0_trunk.odb

# the engine is the tree builder here, so its nets are held through repair
set clock_nets_repaired 1
set_dont_touch [get_nets ctr_*]
set_dont_touch [get_cells ctr_*]
