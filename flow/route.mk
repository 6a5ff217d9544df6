# Routing settings

# Repair at global route
# The design, setup and hold repairs run again on global-route parasitics
# (flow/global_route_repair.tcl), each edit routed incrementally. The stock
# repair at this step stays off, because it repairs hold with scan_en held
# and so misses the shift paths.
export SKIP_INCREMENTAL_REPAIR = 1
# The clock balance at global route runs no round. On R9's and T1's
# global routes its three rounds moved the spread from 60.3 to 56.8 ps and
# from 60.1 to 58.7 ps, took worst setup at SS from -8.3 to -16.0 ps and
# from -4.0 to -6.4 ps, and hold at FF from +1.9 to -7.0 ps and from +2.3
# to -4.5 ps, in about 26 minutes of the stage.
export WCG_GRT_BALANCE_ROUNDS  = 0

# Threshold swaps after the repairs: margin in ps, share of the failing
# endpoints and iterations. They took about 15 minutes of G4's stage.
export WCG_GRT_SWAP_MARGIN        = 5
export WCG_GRT_SWAP_TNS_PERCENT   = 10
export WCG_GRT_SWAP_ITERATIONS    = 200

# The stock metrics took 12 minutes in the tree step at this size, so they
# are skipped and each hook writes its own figures.
export SKIP_REPORT_METRICS = 1

# Global route
# Scan port buffers, and clock nets on M4 to M7, where the tree was
# estimated and balanced.
export PRE_GLOBAL_ROUTE_TCL  = $(WCG_FLOW)/global_route_layers.tcl
export POST_GLOBAL_ROUTE_TCL = $(WCG_FLOW)/global_route_repair.tcl

# Detailed route and filler
export POST_DETAIL_ROUTE_TCL = $(WCG_FLOW)/detail_route_report.tcl
export POST_FILLCELL_TCL     = $(WCG_FLOW)/fill_report.tcl

# Detailed route iterations
# Capped at 15 of the stock 64 while timing is still open, so that a run
# ends in bounded time. Markers left over are counted in the route report.
export DETAILED_ROUTE_END_ITERATION = 15
