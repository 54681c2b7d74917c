# Verilog netlist of a checkpoint, for the scan shift simulation
read_db $::env(CHECKPOINT)
write_verilog $::env(NETLIST)
