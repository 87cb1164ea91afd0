# The netlist drop's coder: the first version's constraints, and a fanout
# limit. Without it the drop's repair left a shifter select of 108 loads on
# one BUFx10, which routed to 0.338 ns of slew at SS (limit 0.32 ns).
source [file join [file dirname [file normalize [info script]]] .. .. coder constraint.sdc]
set_max_fanout 32 [current_design]
