read_db $::env(XCHECK_DATABASE)
write_verilog $::env(XCHECK_NETLIST)
