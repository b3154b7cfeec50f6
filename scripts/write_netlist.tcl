# Verilog netlist of a saved layout, for simulation and the equivalence check
read_db $::env(NETLIST_DB)
write_verilog $::env(NETLIST_OUT)
