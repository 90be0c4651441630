# Netlist of a saved layout (ODB_FILE) into VERILOG_FILE, for the shift simulation
read_db $::env(ODB_FILE)
write_verilog $::env(VERILOG_FILE)
