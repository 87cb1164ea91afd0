source [file join [file dirname [info script]] setup.tcl]

read_db $work/routed.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $work/routed.spef
