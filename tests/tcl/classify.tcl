source [file join [file dirname [info script]] mini_setup.tcl]

# buffers and the clock mux come from the slow corner's AO and INVBUF views
foreach path [lrange [dict get $liberty slow] 0 1] {
  read_liberty $path
}

# a traced network whose upper net feeds a port branch, a clock mux and
# register leaves, as calamansi::network::trace returns it
set nets [dict create \
  clk_in        {driver {PIN clk_in} sinks {{ctr_buf_0 A}}} \
  ctr_net_0     {driver {ctr_buf_0 Y} sinks {{ctr_buf_1 A} {ctr_buf_2 A} {ctr_buf_3 A} {ctr_leaf_0 A} {ctr_leaf_1 A}}} \
  ctr_net_1     {driver {ctr_buf_1 Y} sinks {{u_tile0 clk}}} \
  ctr_net_2     {driver {ctr_buf_2 Y} sinks {{u_mux A1} {u_reg3 CLK}}} \
  ctr_net_3     {driver {ctr_buf_3 Y} sinks {{ctr_buf_4 A}}} \
  ctr_net_4     {driver {ctr_buf_4 Y} sinks {{u_dmux clk}}} \
  clk_mux       {driver {u_mux Y} sinks {{u_reg2 CLK}}} \
  ctr_leafnet_0 {driver {ctr_leaf_0 Y} sinks {{u_reg0 CLK} {u_reg1 CLK}}} \
  ctr_leafnet_1 {driver {ctr_leaf_1 Y} sinks {{ctr_leaf_2 A}}} \
  ctr_leafnet_2 {driver {ctr_leaf_2 Y} sinks {{u_reg4 CLK}}}]

set sinks {}
foreach buffer {ctr_buf_0 ctr_buf_1 ctr_buf_2 ctr_buf_3 ctr_buf_4 ctr_leaf_0 ctr_leaf_1 ctr_leaf_2} {
  dict set sinks [list $buffer A] {kind logic master BUFx2_ASAP7_75t_R}
}
dict set sinks {u_mux A1} {kind logic master AO22x2_ASAP7_75t_R}
dict set sinks {u_tile0 clk} {kind partition master tile}
dict set sinks {u_dmux clk} {kind partition master dmux}
foreach register {u_reg0 u_reg1 u_reg2 u_reg3 u_reg4} {
  dict set sinks [list $register CLK] {kind register master DFFHQNx1_ASAP7_75t_R}
}

set drives {}
dict for {name net} $nets {
  set driver [dict get $net driver]
  if {[lindex $driver 0] ne "PIN"} {
    dict lappend drives [lindex $driver 0] $name
  }
}

# A net that reaches a clock-logic input is trunk even when the cell behind
# it drives only registers, so ctr_net_2 is trunk and clk_mux a leaf.
set expected [dict create clk_in trunk ctr_net_0 trunk ctr_net_1 trunk ctr_net_2 trunk \
  ctr_net_3 trunk ctr_net_4 trunk clk_mux leaf ctr_leafnet_0 leaf ctr_leafnet_1 leaf ctr_leafnet_2 leaf]

# a planted wrong expectation must be reported
if {[info exists ::env(PLANT_CLASS)]} {
  set name $::env(PLANT_CLASS)
  dict set expected $name [expr {[dict get $expected $name] eq "trunk" ? "leaf" : "trunk"}]
}

set wrong 0
dict for {name class} $expected {
  set found [expr {[calamansi::trunk_cone $name $nets $sinks $drives {}] ? "trunk" : "leaf"}]
  if {$found ne $class} {
    puts "$name is $found, expected $class"
    incr wrong
  }
}
if {$wrong} {
  exit 1
}
puts "[dict size $expected] nets classified as expected"
