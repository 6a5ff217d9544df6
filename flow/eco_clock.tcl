# ECO, first session: clock nets whose sinks are over the clock-pin slew
# limit on the routed layout
#
# The tree stage splits a clock net whose sink is over WCG_SPLIT_SLEW at SS
# on the estimated wires (flow/cts_balance.tcl), but the estimate can be
# short of the routed wire. In R9 and R10 four flops of the core's reset
# synchronizer, 64 um from their leaf buffer, read 53.6 ps at SS on the
# tree's estimate and 67.0 ps at SS, 62.1 ps at TT, on the routed layout's
# extraction; sign-off allows 60 ps at TT, and its clocks check failed on
# them (run record 20). Here the same split runs on the extraction: the net
# gets a copy of its driver beside the group that holds the worst pin, the
# copy is legalized with every other cell held in place, the nets whose pins
# changed lose their wires and are routed again, and filler comes back. With
# no pin over the limit the routed database is written as it was.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

set block [ord::get_db_block]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set ::limit $::env(WCG_ECO_CLOCK_SLEW)

set ::clock_tree_built 1
read_sdc $::env(WCG_SDC_FILE)
set_propagated_clock [all_clocks]

define_process_corner -ext_model_index 0 X
proc read_extraction {spef} {
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef
    }
}
proc worst_clock_slew {} {
    sta::worst_slack_cmd max
    set worst 0.0
    set worst_pin ""
    set over 0
    foreach pin [concat [sta::all_registers -clock_pins] [get_pins -hierarchical *u_icg/CLK]] {
        set slew [get_property $pin slew_max]
        if {$slew > $worst} {
            set worst $slew
            set worst_pin [get_full_name $pin]
        }
        if {$slew > $::limit} {
            incr over
        }
    }
    return [list $worst $worst_pin $over]
}

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/5_4_clock_input.spef
read_extraction $results/5_4_clock_input.spef
lassign [worst_clock_slew] worst worst_pin over
puts [format "ECO clock: worst clock pin slew %.1f ps (%s), %d pins over %.1f ps, slowest corner loaded" \
    $worst $worst_pin $over $::limit]

if {$over == 0} {
    write_db $results/5_4_clock.odb
    exit
}

source $::env(WCG_FLOW)/cts_balance.tcl
# New copies are numbered after the tree stage's pads and splits
foreach inst [$block getInsts] {
    if {[regexp {^clk(?:pad|split)_(\d+)$} [$inst getName] -> index] && $index > $::wcg_balance::added} {
        set ::wcg_balance::added $index
    }
}
set first_new [expr {$::wcg_balance::added + 1}]

# The same routing layers as the route stage (flow/global_route_layers.tcl)
set_routing_layers -signal M2-M7 -clock M4-M7
remove_fillers
global_route -start_incremental

# Each net's pin count, to find the nets that the split changes
set pin_counts {}
foreach net [$block getNets] {
    dict set pin_counts [$net getName] [llength [$net getITerms]]
}
set count [::wcg_balance::split_round $::limit]
set copies {}
foreach inst [$block getInsts] {
    if {[regexp {^clksplit_(\d+)$} [$inst getName] -> index] && $index >= $first_new} {
        lappend copies $inst
    }
}
puts "ECO clock: $count nets split, [llength $copies] driver copies added"
if {$count != [llength $copies]} {
    error "ECO clock: $count nets split but [llength $copies] copies found; a split that moves a driver is not handled here"
}

# Legalize the copies alone
set held {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $copies $inst] >= 0} {
        continue
    }
    set status [$inst getPlacementStatus]
    if {$status eq "PLACED"} {
        $inst setPlacementStatus FIRM
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement

# The nets whose pins changed (the copies' nets, the nets that lost loads to
# them and the nets that feed them) lose their wires and are routed again
set nets {}
foreach net [$block getNets] {
    set name [$net getName]
    if {![dict exists $pin_counts $name] || [dict get $pin_counts $name] != [llength [$net getITerms]]} {
        dict set nets $name $net
    }
}
dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    puts "ECO clock: net $name routed again"
}
global_route -end_incremental

# Detailed route, with the existing wires as they are. It can stop with
# DRT-1231 (a pin without an access point) on a net that was not touched: in
# R10b it did so on a store flop's SE pin in lane 2, 12 minutes in. The
# closing notes of the flow's help give the remedy used here: that net loses
# its wire too, and the route runs again, at most WCG_ECO_CLOCK_ROUTES times.
# The pins are read from this session's log, where the router prints them.
set arguments [list -output_drc $reports/5_4_clock_drc.rpt -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
set log [file join $::env(LOG_DIR) 5_4_eco_clock.log]
set freed {}
for {set attempt 1} {1} {incr attempt} {
    if {![catch {detailed_route {*}$arguments} message]} {
        break
    }
    if {![string match "*DRT-1231*" $message] || $attempt >= $::env(WCG_ECO_CLOCK_ROUTES)} {
        error "ECO clock: detailed route stopped in attempt $attempt: $message"
    }
    set file [open $log]
    set text [read $file]
    close $file
    set added 0
    foreach {line pin_name} [regexp -all -inline {\[ERROR DRT-1231\] Pin (\S+) does not have access point} $text] {
        set slash [string last / $pin_name]
        set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
        if {$inst eq "NULL"} {
            error "ECO clock: DRT-1231 names $pin_name, whose cell is not found"
        }
        set net [[$inst findITerm [string range $pin_name [expr {$slash + 1}] end]] getNet]
        if {$net eq "NULL" || [dict exists $freed [$net getName]]} {
            continue
        }
        dict set freed [$net getName] 1
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr added
        puts "ECO clock: DRT-1231 on $pin_name, net [$net getName] routed again"
    }
    if {!$added} {
        error "ECO clock: detailed route stopped with DRT-1231 in attempt $attempt, and no new pin was found in $log"
    }
}
if {[file size $reports/5_4_clock_drc.rpt] > 0} {
    error "ECO clock: detailed route left violations, see $reports/5_4_clock_drc.rpt"
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Every signal net keeps a wire
set unrouted 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        incr unrouted
    }
}
if {$unrouted} {
    error "ECO clock: $unrouted signal nets without a wire"
}

# The split judged on the new extraction
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/5_4_clock_output.spef
read_extraction $results/5_4_clock_output.spef
lassign [worst_clock_slew] worst worst_pin over
puts [format "ECO clock: after the split, worst clock pin slew %.1f ps (%s), %d pins over %.1f ps" \
    $worst $worst_pin $over $::limit]
write_db $results/5_4_clock.odb
