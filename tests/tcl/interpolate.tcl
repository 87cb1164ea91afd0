source [file join [file dirname [info script]] .. .. tcl measure.tcl]

# a table over every port slew within the Liberty's 320 ps
set slews {5 10 20 30 40 60 80 120 160 240 320}
set values {100 101 102 103 105 108 113 120 130 145 160}
set failures 0
foreach {slew want} {5 100.0 200 137.5 320 160.0} {
  set got [calamansi::interpolate $slews $values $slew u_tile1/clk]
  if {abs($got - $want) > 1e-9} {
    puts "at $slew ps: $got, expected $want"
    incr failures
  }
}
set slew $::env(SLEW)
if {[catch {calamansi::interpolate $slews $values $slew u_tile1/clk} message]} {
  puts $message
  exit 1
}
puts "at $slew ps: $message"
exit [expr {$failures > 0}]
