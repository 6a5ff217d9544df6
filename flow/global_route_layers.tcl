# Before global route

# Scan port buffers
source $::env(WCG_FLOW)/port_buffers.tcl
global_connect
detailed_placement
check_placement

# Routing layers
# Signals keep the platform's M2 to M7. Clock nets are held to M4 to M7,
# because the tree was built and balanced with clock wires estimated on M5
# (flow/cts.tcl, flow/cts_balance.tcl). M4 to M7 are within a factor of two
# of M5's resistance per micron, M2 and M3 two to three times above it.
set_routing_layers -signal M2-M7 -clock M4-M7
