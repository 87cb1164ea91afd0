source [file join [file dirname [info script]] mini_setup.tcl]

set changes $mini/changes_good.txt
set out $work/applied.odb
if {[info exists ::env(CHANGES)]} {
  set changes $::env(CHANGES)
  set out $::env(OUT)
}
read_db $work/placed.odb
file delete $out
calamansi::apply -changes $changes -out $out
