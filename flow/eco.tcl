# ECO on the routed database, legalization and routing
#
# Run through the flow's environment (make eco). Reads the repaired database
# of flow/eco_repair.tcl, legalizes the new and resized cells against
# 5_route.odb, routes the block again and writes 5_4_eco.odb, which the
# final stage takes in place of 5_route.odb.
#
# Steps:
#   4. new and resized cells are legalized, the others stay where they are
#   5. the block is routed again: global route, detailed route, antenna
#      repair
#   6. filler cells, supply connections, 5_4_eco.odb

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_repaired.odb 5_route.sdc

set block [ord::get_db_block]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

set ::clock_tree_built 1
read_sdc $::env(WCG_SDC_FILE)
set_propagated_clock [all_clocks]

# What each net connected before the repairs
source $::env(WCG_FLOW)/eco_nets.tcl
lassign [::wcg_eco_routed $results/5_route.odb 1] before_pins before_insts
puts "ECO: [dict size $before_pins] nets and [dict size $before_insts] instances before"

# 4. Legalize the new and resized cells only
set held {}
set new_count 0
set resized_count 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before_insts $name]} {
        incr new_count
        continue
    }
    if {[dict get $before_insts $name] ne [[$inst getMaster] getName]} {
        incr resized_count
        continue
    }
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
puts "ECO: $new_count new and $resized_count resized instances to legalize"
if {[info exists ::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)]} {
    set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
        -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# 5. Route the block again
# Every signal net loses its wires and guides, and the whole block is routed
# again as the route stage routes it (same layers, adjustments and
# settings), from the placement with the repairs added. An incremental
# route (wires of unchanged nets kept, guides for the changed nets from the
# incremental global router, which then sees only their demand) ended its
# first iteration with 3.2 million violations on E1i's diagnostic copy,
# cause not found. The full route is the route stage's own path: on B3,
# 10 minutes of global and 37 of detailed routing.
set after_pins [::wcg_eco_net_pins $block 1]
set changed 0
dict for {name items} $after_pins {
    if {![dict exists $before_pins $name] || [dict get $before_pins $name] ne $items} {
        incr changed
    }
}
set destroyed 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
    $net clearGuides
}
puts "ECO: $changed nets changed; wires and guides removed from $destroyed nets"

# Layers as in the route stage (flow/global_route_layers.tcl): clock nets
# on M4 to M7, where the tree was estimated and balanced
source $::env(FASTROUTE_TCL)
set_routing_layers -signal M2-M7 -clock M4-M7
pin_access
global_route -congestion_report_file $reports/congestion_eco.rpt {*}$::env(GLOBAL_ROUTE_ARGS)

# Timing at global route, the last point at which to judge the ECO before
# the hour of detailed routing
source $::env(WCG_FLOW)/timing_summary.tcl
estimate_parasitics -global_routing
write_timing_summary $reports/5_4_eco_grt.txt

set_propagated_clock [all_clocks]
set route_args [list -output_drc $reports/5_4_eco_drc.rpt -output_maze $results/eco_maze.log \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1 -drc_report_iter_step 5]
detailed_route {*}$route_args
set rounds 0
while {[check_antennas] && $rounds < 3} {
    repair_antennas
    detailed_route {*}$route_args
    incr rounds
}
check_antennas -report_file $reports/eco_antennas.log
if {![design_is_routed]} {
    error "ECO: the design has unrouted nets"
}

# 6. Filler and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Timing of the ECO'd layout is read from its extraction in the final stage
orfs_write_db $results/5_4_eco.odb
