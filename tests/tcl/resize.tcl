source [file join [file dirname [info script]] mini_setup.tcl]

read_db $work/applied.odb
file delete $work/resized.odb
calamansi::apply -changes $mini/changes_resize.txt -out $work/resized.odb

set inst [[ord::get_db_block] findInst ctr_buf_1]
if {[[$inst getMaster] getName] ne "BUFx8_ASAP7_75t_R"} {
  error "ctr_buf_1 is [[$inst getMaster] getName] after the resize"
}
check_placement
puts "ctr_buf_1 resized to BUFx8_ASAP7_75t_R, placement legal"
