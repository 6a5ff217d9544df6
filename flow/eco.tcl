# ECO on the routed database, legalization and routing
#
# Run through the flow's environment (make eco). Reads the repaired database
# of flow/eco_repair.tcl, legalizes the new and resized cells, routes every
# net that changed against 5_route.odb and writes 5_4_eco.odb, which the
# final stage takes in place of 5_route.odb.
#
# Steps:
#   4. new and resized cells are legalized, the others stay where they are
#   5. every net whose pins changed or moved loses its wires and is routed
#      again: the other nets lose their guides, incremental global route,
#      detailed route, antenna repair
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
proc ::wcg_eco_net_pins {block} {
    set pins {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set items {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend items [list [$inst getName] [[$iterm getMTerm] getName] \
                [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
        }
        foreach bterm [$net getBTerms] {
            lappend items [list [$bterm getName]]
        }
        dict set pins [$net getName] [lsort $items]
    }
    return $pins
}
set routed_db [odb::dbDatabase_create]
odb::read_db $routed_db $results/5_route.odb
set routed_block [[$routed_db getChip] getBlock]
set before_pins [::wcg_eco_net_pins $routed_block]
set before_insts {}
foreach inst [$routed_block getInsts] {
    dict set before_insts [$inst getName] [[$inst getMaster] getName]
}
odb::dbDatabase_destroy $routed_db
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

# 5. Route what changed
set after_pins [::wcg_eco_net_pins $block]
set destroyed 0
set fresh 0
set changed {}
dict for {name items} $after_pins {
    if {[dict exists $before_pins $name] && [dict get $before_pins $name] eq $items} {
        continue
    }
    lappend changed $name
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    } else {
        incr fresh
    }
}
puts "ECO: wires removed from $destroyed changed nets, $fresh new nets to route"

# Guides of the nets that keep their wires
# The routed database keeps every net's guides, and the detailed router
# routes each net that has guides again. With the guides of unchanged nets
# cleared, 30 changed nets on 5_route.odb left 27 violations after the
# first iteration.
set cleared 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        $net clearGuides
        incr cleared
    }
}
puts "ECO: guides cleared on $cleared nets that keep their wires"

# Guides for the changed nets
# The incremental global router starts only now: with it running during
# repair_timing, the resizer stopped on GRT-0703 (no routing segment at a
# pin) on nets that still had their detailed wires. It starts after the
# wires of the changed nets are gone, and each changed net is marked for
# it by taking one pin off and on again. Routing layers and adjustment are
# the flow's global route's. The router sees only the changed nets' demand,
# so its congestion figure is no guide here; the detailed router settles
# the tracks.
source $::env(FASTROUTE_TCL)
global_route -start_incremental
foreach name $changed {
    set net [$block findNet $name]
    set iterm [lindex [$net getITerms] 0]
    if {$iterm ne ""} {
        $iterm disconnect
        $iterm connect $net
    }
}
global_route -end_incremental -allow_congestion -congestion_report_file $reports/congestion_eco.rpt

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
