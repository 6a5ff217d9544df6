# ECO on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

set block [ord::get_db_block]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
source $::env(WCG_FLOW)/timing_summary.tcl
source $::env(WCG_FLOW)/eco_nets.tcl

set ::clock_tree_built 1
read_sdc $::env(WCG_SDC_FILE)
set_propagated_clock [all_clocks]

# Extraction of the routed layout
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $results/5_4_eco_input.spef
write_spef $spef

# The repairs estimate the nets they change from placement, so every net is
# estimated first and the extraction read over it. Reduced as it is read, it
# gives the same slack in a fraction of the time.
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
    read_spef -reduce -corner $corner $spef
}
write_timing_summary $reports/5_4_eco_before.txt

set before_insts {}
foreach inst [$block getInsts] {
    dict set before_insts [$inst getName] [[$inst getMaster] getName]
}

# Threshold swaps
# A swap keeps the cell's footprint and pins, so the routed wires stay as
# they are. The few cells that the resizer sizes up instead go back to their
# own size, at the fastest threshold. The incremental window must be open
# first: on F1's routed database a swap outside it crashed in the global
# router's callback (GlobalRouter::addDirtyNet).
global_route -start_incremental
repair_timing -setup -sequence vt_swap -setup_margin $::env(WCG_ECO_SETUP_MARGIN) \
    -repair_tns $::env(WCG_ECO_SWAP_TNS_PERCENT) -max_iterations $::env(WCG_ECO_SWAP_ITERATIONS) \
    -skip_last_gasp -verbose

set swapped {}
set restored 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $before_insts $name] || [dict get $before_insts $name] eq $master} {
        continue
    }
    set before [dict get $before_insts $name]
    regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $before -> before_base before_vt
    regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> base
    if {$base ne $before_base} {
        replace_cell [get_cells $name] ${before_base}SL
        incr restored
    }
    if {[[$inst getMaster] getName] ne $before} {
        lappend swapped $name
    }
}
puts "ECO: [llength $swapped] cells swapped to a faster threshold, $restored of them back at their own size"

# Hold in both modes, with scan_en free as at global route. A swapped cell
# on a path with less hold slack than the margin takes its old threshold
# back.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
set reverted 0
foreach name $swapped {
    set worst $::env(WCG_ECO_HOLD_MARGIN)
    foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == output"] {
        set slack [get_property $pin slack_min]
        if {$slack ne "" && $slack < $worst} {
            set worst $slack
        }
    }
    if {$worst < $::env(WCG_ECO_HOLD_MARGIN)} {
        replace_cell [get_cells $name] [dict get $before_insts $name]
        incr reverted
    }
}
puts "ECO: $reverted swaps taken back for hold"
write_timing_summary $reports/5_4_eco_swaps.txt

# Buffers only for hold
# The swaps need no routing. Hold misses get buffers inside the open
# incremental window, are legalized with every other cell locked, and only
# the nets that they change are routed again; every other net keeps its
# wires. Slew and capacitance misses alone are reported and left: the
# design repair inside the window stopped on F1's routed database with
# RSZ-0074 (a tree from global routes, on a net it had not touched), where
# hold repair inside it ran.
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
unset_path_exceptions -from [get_ports scan_en]
set_case_analysis 0 [get_ports scan_en]
set slew_misses [sta::max_slew_violation_count]
set cap_misses [sta::max_capacitance_violation_count]
puts [format "ECO: hold %.1f ps with scan_en free, %d slew and %d capacitance misses" \
    $hold_slack $slew_misses $cap_misses]
if {$hold_slack >= 0 || !$::env(WCG_ECO_HOLD_BUFFERS)} {
    global_route -end_incremental
    if {$hold_slack < 0} {
        puts [format "ECO: hold missed by %.1f ps, left: hold buffers are off (WCG_ECO_HOLD_BUFFERS), routing kept" $hold_slack]
    } else {
        puts "ECO: hold met, routing kept"
    }
    orfs_write_db $results/5_4_eco.odb
} else {

# Hold buffers and the route of the nets they change, inside this branch
# to the end of the file, since the flow runs this script outside any
# procedure, where return is an error.
remove_fillers
set before_pins [::wcg_eco_net_pins $block 1]
foreach inst [$block getInsts] {
    dict set before_insts [$inst getName] [[$inst getMaster] getName]
}

# Hold in both modes, with scan_en free as at global route
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
if {[catch {repair_timing -hold -hold_margin $::env(WCG_ECO_HOLD_MARGIN) \
        -max_buffer_percent $::env(WCG_ECO_HOLD_BUFFER_PERCENT) -verbose} message]} {
    puts "ECO: hold repair stopped: $message"
}
unset_path_exceptions -from [get_ports scan_en]
set_case_analysis 0 [get_ports scan_en]
write_timing_summary $reports/5_4_eco_hold.txt

# Legalize new cells only
set held {}
set new_count 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before_insts $name]} {
        incr new_count
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
puts "ECO: $new_count new cells"
if {[info exists ::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)]} {
    set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
        -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Route the changed nets
# Nets whose pins changed, or whose cells moved, get new guides from the
# incremental global router and lose their wires; detailed routing then
# adds theirs to the kept ones. Such a route can stop on a pin of a net
# that was not touched (DRT-1231, a pin without an access point: R4 met it
# on a scan enable pin); that net's wires are then cleared too and the
# route runs again, at most three times. Only if it still stops is every
# signal wire cleared and the block routed again on the kept guides,
# which takes a whole detailed route.
set after_pins [::wcg_eco_net_pins $block 1]
set changed {}
dict for {name items} $after_pins {
    if {![dict exists $before_pins $name] || [dict get $before_pins $name] ne $items} {
        lappend changed $name
    }
}
global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt
set cleared 0
foreach name $changed {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
    }
}
puts "ECO: [llength $changed] nets changed, wires of $cleared of them cleared"

set route_args [list -output_drc $reports/5_4_eco_drc.rpt -output_maze $results/eco_maze.log \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
set routed 0
for {set attempt 1} {$attempt <= 3 && !$routed} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$route_args} message]
    set output [utl::teeStringEnd]
    if {!$failed} {
        set routed 1
        break
    }
    puts "ECO: detailed route of the changed nets stopped: $message"
    if {![regexp {Pin (\S+) does not have access point} $output -> pin]} {
        break
    }
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
        break
    }
    set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        break
    }
    set net [$iterm getNet]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    puts "ECO: $pin had no access point, wires of [$net getName] cleared"
}
if {!$routed} {
    set cleared 0
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr cleared
        }
    }
    puts "ECO: wires of $cleared nets cleared, guides kept"
    detailed_route {*}$route_args
}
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

# Filler and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# The final stage extracts the result and reports its timing
orfs_write_db $results/5_4_eco.odb
}
