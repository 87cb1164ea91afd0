package ifneeded calamansi 1.0 [list source [file join $dir calamansi.tcl]]
