# The timer must take a view's earliest clock-to-output arc for hold and its
# latest for setup, the two standing 15 ps apart in the hand-written views.
foreach name {ARCS_LIB ARCS_WORK} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "arcs: $name is not set"
  }
}
read_liberty $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
read_liberty $::env(ARCS_LIB)

set netlist [file join $::env(ARCS_WORK) arcs.v]
set sink [open $netlist w]
puts $sink "module arcs (clk);"
puts $sink "  input clk;"
puts $sink "  wire q;"
puts $sink "  probe_block u_block (.clk(clk), .q(q));"
puts $sink "  DFFHQNx1_ASAP7_75t_R u_flop (.CLK(clk), .D(q));"
puts $sink "endmodule"
close $sink
read_verilog $netlist
link_design arcs

create_clock -name clk -period 800 [get_ports clk]
set_propagated_clock [all_clocks]
set_input_transition 40 [get_ports clk]
set_load 10 [get_nets q]

# a property query as the first timing request crashes sta
report_checks -path_delay min_max -format end
set pin [get_pins u_flop/D]
set spread [expr {[get_property $pin arrival_max_rise] - [get_property $pin arrival_min_rise]}]
puts "arcs: latest minus earliest arrival at u_flop/D [format %.2f $spread] ps"
if {abs($spread - 15.0) > 0.5} {
  puts "arcs: the timer does not take the earliest arc for hold and the latest for setup"
  exit 1
}
