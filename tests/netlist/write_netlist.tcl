# Netlist of a database: NETLIST_DB=x.odb NETLIST_OUT=wcg.v openroad -exit write_netlist.tcl

# Without -include_pwr_gnd the physical-only cells come out with no pins,
# and the cell models give them empty modules.
read_db $::env(NETLIST_DB)
write_verilog $::env(NETLIST_OUT)
