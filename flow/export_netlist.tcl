# Verilog netlist of a final database, for the hand-off
read_db $::env(EXPORT_DB)
write_verilog $::env(EXPORT_NETLIST)
