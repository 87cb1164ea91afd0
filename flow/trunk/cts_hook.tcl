# sourced by the chip's finish.tcl in place of the stock tree builder
lappend auto_path [file normalize [file join [file dirname [info script]] .. .. tcl]]
package require calamansi

file delete -force $out/4_0_trunk.odb
calamansi::apply -changes $::env(TRUNK_CHANGES) -out $out/4_0_trunk.odb

# Repair estimates clock wires with the engine's own figures for the trunk's
# M6 and M7, from the bundle's rc.json, rather than the platform's average,
# which is nearly three times the resistance and twice the capacitance of a
# routed trunk. The stock branch sets M5 before its tree for the same reason.
package require json
set rc [json::json2dict [calamansi::read_text $::env(TRUNK_BUNDLE)/rc.json]]
set resistance 0.0
set capacitance 0.0
foreach layer {M6 M7} {
  set figures [lindex [dict get $rc corners slow layers $layer] 0]
  set resistance [expr {$resistance + [dict get $figures r_ohm_per_um] / 2000.0}]
  set capacitance [expr {$capacitance + [dict get $figures c_ff_per_um] / 2.0}]
}
set_wire_rc -clock -resistance $resistance -capacitance $capacitance

# the engine is the tree builder here, so its nets are held through repair
set clock_nets_repaired 1
set_dont_touch [get_nets ctr_*]
set_dont_touch [get_cells ctr_*]
