# Routing settings

# Repair after global routing is left out. The tree step has repaired
# already, and on this kit that second repair has led the detailed router
# into DRT-9419.
export SKIP_INCREMENTAL_REPAIR = 1

# The stock metrics took 12 minutes in the tree step at this size, so they
# are skipped and each hook writes its own figures.
export SKIP_REPORT_METRICS = 1

# Global route
# Scan port buffers, and clock nets on M4 to M7, where the tree was
# estimated and balanced.
export PRE_GLOBAL_ROUTE_TCL  = $(WCG_FLOW)/global_route_layers.tcl
export POST_GLOBAL_ROUTE_TCL = $(WCG_FLOW)/global_route_report.tcl

# Detailed route and filler
export POST_DETAIL_ROUTE_TCL = $(WCG_FLOW)/detail_route_report.tcl
export POST_FILLCELL_TCL     = $(WCG_FLOW)/fill_report.tcl

# Detailed route iterations
# Capped at 15 of the stock 64 while timing is still open, so that a run
# ends in bounded time. Markers left over are counted in the route report.
export DETAILED_ROUTE_END_ITERATION = 15
