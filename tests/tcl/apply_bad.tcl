source [file join [file dirname [info script]] mini_setup.tcl]

read_db $work/placed.odb
file delete $work/bad.odb
write_def $work/bad_before.def
set status [catch {calamansi::apply -changes $mini/changes_bad.txt -out $work/bad.odb} message]
write_def $work/bad_after.def
puts "apply said: $message"
if {!$status} {
  error "the bad change list was applied"
}
if {[file exists $work/bad.odb]} {
  error "the bad change list wrote $work/bad.odb"
}
if {[calamansi::read_text $work/bad_before.def] ne [calamansi::read_text $work/bad_after.def]} {
  error "the database changed under a rejected change list"
}
puts "database unchanged"
