# Netlist of a saved layout stage: laypnr -exit tools/write_netlist.tcl, with STAGE_DB and NETLIST set
read_db $::env(STAGE_DB)
write_verilog $::env(NETLIST)
