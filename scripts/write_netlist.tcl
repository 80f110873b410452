read_db $::env(JPE_CHECK_DB)
write_verilog $::env(JPE_NETLIST)
