set repo [file normalize [file join [file dirname [info script]] .. ..]]
set platform $::env(FLOW_HOME)/platforms/asap7
set mode $::env(CHECK_MODE)
set work $::env(CHECK_WORK)

foreach group {AO_RVT_SS_nldm_211120.lib.gz INVBUF_RVT_SS_nldm_220122.lib.gz
               OA_RVT_SS_nldm_211120.lib.gz SIMPLE_RVT_SS_nldm_211120.lib.gz SEQ_RVT_SS_nldm_220123.lib
               AO_LVT_SS_nldm_211120.lib.gz INVBUF_LVT_SS_nldm_220122.lib.gz
               OA_LVT_SS_nldm_211120.lib.gz SIMPLE_LVT_SS_nldm_211120.lib.gz SEQ_LVT_SS_nldm_220123.lib} {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_$group
}
foreach view $::env(CHECK_VIEWS) {
  set block [lindex [split [file tail $view] -] 0]
  read_liberty $view/${block}_slow.lib
}
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib
read_db $::env(CHECK_DB)
read_sdc $repo/flow/chip/$mode.sdc

set failures 0
proc names {objects} {
  set out {}
  foreach object $objects {
    lappend out [get_full_name $object]
  }
  return [lsort $out]
}

proc expect {what got want} {
  if {$got ne $want} {
    puts "FAIL  $::mode: $what is '$got', expected '$want'"
    incr ::failures
  } else {
    puts "pass  $::mode: $what"
  }
}

# clocks of the mode
set clocks [names [all_clocks]]
expect clocks $clocks [expr {$mode eq "half" ? "clk clk_half" : "clk"}]
expect "clk period" [format %.1f [get_property [get_clocks clk] period]] [format %.1f $::env(CHECK_PERIOD)]

# which clock each partition is timed by
set partitions [get_cells {u_tile* u_coder* u_dmux}]
expect "partition count above zero" [expr {[llength $partitions] > 0}] 1
foreach inst $partitions {
  set master [get_property $inst ref_name]
  set want [expr {$master eq "coder" && $mode eq "half" ? "clk_half" : "clk"}]
  set got {}
  foreach clock $clocks {
    set clocked [names [all_registers -cells -clock $clock]]
    if {[lsearch -exact $clocked [get_full_name $inst]] >= 0} {
      lappend got $clock
    }
  }
  expect "clock of [get_full_name $inst]" $got $want
}

# the whole constraint set against the reviewed reference
write_sdc -no_timestamp $work/$mode.sdc
puts "failures $failures"
if {$failures} {
  exit 1
}
