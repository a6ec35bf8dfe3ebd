# Netlist of a stage's database, for equivalence with the RTL

read_db $::env(NETLIST_DB)
write_verilog $::env(NETLIST_OUT)
