# Netlist of a top database that has no final netlist yet

read_db $::env(FLAT_TOP_DB)
write_verilog $::env(FLAT_NETLIST)
