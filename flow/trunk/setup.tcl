set repo [file normalize [file join [file dirname [info script]] .. ..]]
lappend auto_path $repo/tcl
package require calamansi

set platform $::env(FLOW_HOME)/platforms/asap7
set chip_flow $repo/flow/chip
set views $::env(TRUNK_VIEWS)

proc corner_libs {tag corner} {
  global platform views
  set out {}
  foreach vt {RVT LVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                   OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz
                   SEQ_%s_%s_nldm_220123.lib} {
      lappend out $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $tag]
    }
  }
  if {$corner ne "typical"} {
    foreach view $views {
      set block [lindex [split [file tail $view] -] 0]
      lappend out $view/${block}_$corner.lib
    }
  }
  lappend out $platform/lib/NLDM/fakeram7_256x32.lib
  return $out
}

set liberty [dict create slow [corner_libs SS slow] fast [corner_libs FF fast] \
  typical [corner_libs TT typical]]
set modes [list func $chip_flow/func.sdc half $chip_flow/half.sdc]
set lefs [list $platform/lef/asap7_tech_1x_201209.lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef $platform/lef/fakeram7_256x32.lef]
set latency {}
foreach view $views {
  set block [lindex [split [file tail $view] -] 0]
  lappend lefs $view/$block.lef
  lappend latency $view/latency.json
}
set buffers {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R
  BUFx16f_ASAP7_75t_R}
if {[info exists ::env(TRUNK_SESSIONS)]} {
  set calamansi::sessions $::env(TRUNK_SESSIONS)
}
