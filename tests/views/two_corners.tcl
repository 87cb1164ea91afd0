# a fast view written with both corners loaded, which the corners check must reject
define_corners slow fast
foreach lib $::env(VIEW_LIBS_SLOW) {
  read_liberty -corner slow $lib
}
foreach lib $::env(VIEW_LIBS_FAST) {
  read_liberty -corner fast $lib
}
read_db $::env(VIEW_ODB)
read_sdc $::env(VIEW_SDC)
read_spef -corner slow $::env(VIEW_SPEF)
read_spef -corner fast $::env(VIEW_SPEF)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
unset_timing_derate
set_input_transition 40 [get_ports clk]
write_timing_model -scene fast -library_name $::env(VIEW_BLOCK)_fast -cell_name $::env(VIEW_BLOCK) $::env(VIEW_OUT)
