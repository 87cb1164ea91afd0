set platform $::env(FLOW_HOME)/platforms/asap7
set out $::env(CHIP_OUT)
set sdc $::env(CHIP_SDC)

foreach vt {RVT LVT} {
  foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz
      OA_%s_SS_nldm_211120.lib.gz SIMPLE_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[string map [list %s $vt] $group]
  }
}
foreach view $::env(CHIP_VIEWS) {
  set block [lindex [split [file tail $view] -] 0]
  read_liberty $view/${block}_slow.lib
}
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib

read_db $out/6_final.odb
set ::clock_tree_built 1
read_sdc $sdc
read_spef $out/slow.spef

# path ends under half.sdc's multicycle paths through the coders' outputs
set coder_outputs [get_pins {u_coder*/s_ready u_coder*/m_valid u_coder*/m_data* u_coder*/m_first u_coder*/m_last}]
set ends [sta::find_timing_paths -path_delay min_max -group_path_count 10000000 \
  -from [get_clocks clk_half] -through $coder_outputs -to [get_clocks clk]]
puts "exceptions: [llength $ends] path ends from clk_half through [llength $coder_outputs] coder outputs to clk"
if {[llength $ends] == 0} {
  error "exceptions: the multicycle paths through the coders' outputs match no path"
}
