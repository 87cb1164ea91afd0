source [file join [file dirname [info script]] setup.tcl]

read_db $work/placed.odb
calamansi::apply -changes $engine_out/changes.txt -out $work/applied.odb
