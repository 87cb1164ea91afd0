source [file join [file dirname [info script]] setup.tcl]

read_db $work/applied.odb
set_thread_count 2
set_routing_layers -signal M2-M7 -clock M2-M7
set_global_routing_layer_adjustment M2-M7 0.25
calamansi::route_with_guides -tree $engine_out/tree.json -work $work/route -bundle $work/bundle \
  -detailed_route_args [list -droute_end_iter 10 -output_drc $work/route/drc.rpt]
write_db $work/routed.odb
