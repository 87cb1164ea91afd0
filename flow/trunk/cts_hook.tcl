# sourced by the chip's finish.tcl in place of the stock tree builder
lappend auto_path [file normalize [file join [file dirname [info script]] .. .. tcl]]
package require calamansi

file delete -force $out/4_0_trunk.odb
calamansi::apply -changes $::env(TRUNK_CHANGES) -out $out/4_0_trunk.odb

# Repair estimates clock wires with the bundle's own figures (rc.json) for
# the layers the engine routed them on, weighted by length, rather than the
# platform's average, which is nearly three times the resistance. The stock
# branch sets M5 before its tree for the same reason.
package require json
set rc [calamansi::read_json cts_hook $::env(TRUNK_BUNDLE)/rc.json]
set tree [calamansi::read_json cts_hook $::env(TRUNK_TREE)]
set length 0.0
set resistance 0.0
set capacitance 0.0
foreach edge [dict get $tree edges] {
  set figures [lindex [dict get $rc corners slow layers [dict get $edge layer]] 0]
  set edge_length [dict get $edge length_dbu]
  set length [expr {$length + $edge_length}]
  set resistance [expr {$resistance + $edge_length * [dict get $figures r_ohm_per_um]}]
  set capacitance [expr {$capacitance + $edge_length * [dict get $figures c_ff_per_um]}]
}
if {$length <= 0} {
  error "cts_hook: the tree file has no routed length"
}
set resistance [expr {$resistance / $length / 1000.0}]
set capacitance [expr {$capacitance / $length}]
puts [format "cts_hook: clock wires estimated at %.2f ohm/um and %.4f fF/um" \
  [expr {1000.0 * $resistance}] $capacitance]
set_wire_rc -clock -resistance $resistance -capacitance $capacitance

# the engine is the tree builder here, so its nets are held through repair
set clock_nets_repaired 1
set_dont_touch [get_nets ctr_*]
set_dont_touch [get_cells ctr_*]
