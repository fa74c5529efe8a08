# Verilog netlist of a database for the scan shift check. Reads NETLIST_DB and NETLIST_OUT.
read_db $::env(NETLIST_DB)
write_verilog $::env(NETLIST_OUT)
