set repo [file normalize [file join [file dirname [info script]] .. ..]]
lappend auto_path $repo/tcl
package require calamansi

set platform $::env(FLOW_HOME)/platforms/asap7
set mini $repo/tests/cases/mini
set work $repo/build/tcl/mini

proc corner_libs {tag} {
  global platform
  set out {}
  foreach group {AO_RVT_%s_nldm_211120.lib.gz INVBUF_RVT_%s_nldm_220122.lib.gz
                 OA_RVT_%s_nldm_211120.lib.gz SIMPLE_RVT_%s_nldm_211120.lib.gz
                 SEQ_RVT_%s_nldm_220123.lib} {
    lappend out $platform/lib/NLDM/asap7sc7p5t_[format $group $tag]
  }
  # the stand-in partitions have one view, used at every corner
  lappend out $platform/lib/NLDM/fakeram7_256x32.lib
  return $out
}
set liberty [dict create slow [corner_libs SS] fast [corner_libs FF] typical [corner_libs TT]]
set modes [list func $mini/func.sdc half $mini/half.sdc]
set lefs [list $platform/lef/asap7_tech_1x_201209.lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform/lef/fakeram7_256x32.lef]
set buffers {BUFx12f_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R}
