read_db $::env(CROSS_ODB)
write_verilog $::env(CROSS_NETLIST)
