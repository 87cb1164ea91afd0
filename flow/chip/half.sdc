set ::chip_mode half
source [file join [file dirname [info script]] func.sdc]
unset ::chip_mode
