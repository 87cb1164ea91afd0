source [file join [file dirname [info script]] mini_setup.tcl]

read_db $work/placed.odb
file delete $work/applied.odb
calamansi::apply -changes $mini/changes_good.txt -out $work/applied.odb
