source [file join [file dirname [info script]] mini_setup.tcl]

# a held net written as a special net keeps its wires in the comparison
set def $::env(DEF)
set routes [calamansi::def_routes held_special $def {phase_en data_0}]
foreach name {phase_en data_0} {
  if {![dict exists $routes $name] || [dict get $routes $name] eq ""} {
    error "held_special: $name has no wires in $def"
  }
}
if {![string match "M4 0 ( 2412 1028 ) VIA45 NEW M2 18*" [dict get $routes phase_en]]} {
  error "held_special: phase_en reads [dict get $routes phase_en]"
}
puts "held_special: phase_en and data_0 read with their wires"
