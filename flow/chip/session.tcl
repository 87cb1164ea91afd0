# Libraries and mode switching shared by the sessions of the post-placement flow.
set platform $::env(FLOW_HOME)/platforms/asap7
set out $::env(CHIP_OUT)
file mkdir $out

proc require {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "finish: $name is not set"
  }
  return $::env($name)
}

# libraries
set cell_groups {AO_%s_%c_nldm_211120.lib.gz INVBUF_%s_%c_nldm_220122.lib.gz
  OA_%s_%c_nldm_211120.lib.gz SIMPLE_%s_%c_nldm_211120.lib.gz SEQ_%s_%c_nldm_220123.lib}
set libs(slow) {}
set libs(fast) {}
foreach {corner tag} {slow SS fast FF} {
  foreach vt {RVT LVT} {
    foreach group $cell_groups {
      set name [string map [list %s $vt %c $tag] $group]
      lappend libs($corner) $platform/lib/NLDM/asap7sc7p5t_$name
    }
  }
  foreach view [require CHIP_VIEWS] {
    set block [lindex [split [file tail $view] -] 0]
    lappend libs($corner) $view/${block}_$corner.lib
  }
  lappend libs($corner) $platform/lib/NLDM/fakeram7_256x32.lib
}

define_corners slow fast
foreach corner {slow fast} {
  foreach lib $libs($corner) {
    if {![file exists $lib]} {
      error "finish: missing Liberty $lib"
    }
    read_liberty -corner $corner $lib
  }
}

# mode switching
# The repair steps time one mode at a time. The half mode is laid over func
# by lifting func's disabled mux leg and reading half.sdc, and taken off
# again by undoing what half.sdc adds, so that func reads as it did.
proc enter_half {} {
  unset_disable_timing -from B1 -to Y [get_cells u_clkmux]
  read_sdc $::env(CHIP_FLOW)/half.sdc
  set_propagated_clock [all_clocks]
}
proc leave_half {} {
  set coder_pins [get_pins {u_coder*/s_valid u_coder*/s_data* u_coder*/s_sof u_coder*/s_eol u_coder*/m_ready}]
  set coder_outputs [get_pins {u_coder*/s_ready u_coder*/m_valid u_coder*/m_data* u_coder*/m_first u_coder*/m_last}]
  unset_path_exceptions -hold -from [get_clocks clk] -to $coder_pins
  unset_path_exceptions -setup -from [get_clocks clk_half] -through $coder_outputs -to [get_clocks clk]
  unset_path_exceptions -hold -from [get_clocks clk_half] -through $coder_outputs -to [get_clocks clk]
  unset_disable_timing -from A1 -to Y [get_cells u_clkmux]
  delete_generated_clock [get_clocks clk_half]
  read_sdc $::env(CHIP_FLOW)/func.sdc
  set_propagated_clock [all_clocks]
}
