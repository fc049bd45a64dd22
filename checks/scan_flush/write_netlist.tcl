read_db $::env(SCAN_FLUSH_ODB)
write_verilog $::env(SCAN_FLUSH_NETLIST)
