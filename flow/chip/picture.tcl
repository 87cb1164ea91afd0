# placement picture: partitions, memory, cells and pins, without the grid and routing
read_db $::env(CHIP_ODB)
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible true
save_image -width 900 $::env(CHIP_PNG)
