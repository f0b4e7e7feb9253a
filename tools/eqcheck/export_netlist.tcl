# Verilog of a placed stage, for the equivalence check
read_db $::env(EXPORT_DB)
write_verilog $::env(EXPORT_NETLIST)
