# clock logic and the held nets keep their cells, so the generated clock and
# the pre-routed wires stay on the instances they were defined on
set held_cells {u_div u_div_buf u_clkmux u_clkmux_inv u_phase_buf u_rst_coder_buf}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match u_phase_tap* [$inst getName]] || [string match u_reset_tap* [$inst getName]]} {
    lappend held_cells [$inst getName]
  }
}
set_dont_touch [get_cells $held_cells]
set_dont_touch [get_nets {phase_en rst_coder_sync_n}]
