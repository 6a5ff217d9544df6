# ECO on the routed database, hold repair
#
# Run through the flow's environment (make eco-repair). Reads
# 5_4_eco_setup.odb of flow/eco_setup.tcl with the routed layout's
# extraction, repairs hold and writes 5_4_eco_repaired.odb, which
# flow/eco.tcl legalizes and routes. A stage of its own, because hold repair
# on the extracted parasitics takes hours, and a change here need not repeat
# the extraction, the padding and the setup repair.
#
# Steps:
#   3b. hold repair (scan inputs included) in rounds of buffers at the
#       failing endpoints
#
# Settings (environment):
#   WCG_ECO_SETUP_MARGIN      setup margin in ps
#   WCG_ECO_HOLD_MARGIN       hold margin in ps
#   WCG_ECO_HOLD_ROUNDS       rounds of hold buffers
#   WCG_ECO_HOLD_BUFFER_HOLD  ps of hold that one buffer is counted to mend
#   WCG_ECO_HOLD_BUFFER_SETUP ps of setup that one buffer is counted to take

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_setup.odb 5_route.sdc

set block [ord::get_db_block]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
source $::env(WCG_FLOW)/timing_summary.tcl

set ::clock_tree_built 1
read_sdc $::env(WCG_SDC_FILE)
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_en]

# Parasitics as the setup stage left them: the extraction of the routed
# layout, reduced, over a placement estimate. The nets that the repairs of
# the setup stage split or joined (not the clock nets, whose pads keep the
# extracted wire as in the setup stage) are left out of the extraction, so
# that they keep the placement estimate that the repairs gave them there.
# Read whole, the extraction gave such a net its old wire and all its old
# pins: setup read -55.7 ps where the setup stage had ended at -27.4 ps.
source $::env(WCG_FLOW)/eco_nets.tcl
set before_pins [lindex [::wcg_eco_routed $results/5_route.odb 0] 0]
set split {}
dict for {name items} [::wcg_eco_net_pins $block 0] {
    if {[dict exists $before_pins $name] && [dict get $before_pins $name] eq $items} {
        continue
    }
    set net [$block findNet $name]
    set clock 0
    foreach iterm [$net getITerms] {
        if {[$iterm isClocked] || [string match clkpad_* [[$iterm getInst] getName]]} {
            set clock 1
            break
        }
    }
    if {!$clock && [$net getSigType] ne "CLOCK"} {
        lappend split $name
    }
}
set listing [open $results/5_4_eco_hold_nets.txt w]
puts $listing [join $split \n]
close $listing
puts "ECO: [llength $split] nets changed by the setup stage read from the placement estimate"
exec python3 $::env(WCG_FLOW)/spef_drop_nets.py $results/5_4_eco_input.spef \
    $results/5_4_eco_hold_nets.txt $results/5_4_eco_hold.spef >@ stdout
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
    read_spef -reduce -corner $corner $results/5_4_eco_hold.spef
}
write_timing_summary $reports/5_4_eco_hold_before.txt

# 3b. Hold repair, in rounds of buffers at the failing endpoints
# repair_timing -hold is not used here. On the extracted parasitics it
# takes one endpoint at a time and times the design again for each, about
# 25 a minute at this size. Its iteration cap is checked only at the end of
# a pass over all failing endpoints (8,613 on B3, some five hours), and its
# buffer count starts again from zero whenever it backs out a trial
# buffer, so its buffer cap does not stop it either: E1i ran past both for
# three hours, and E1k was stopped at iteration 3,470 of its first pass
# (-1.7 ns total, the worst endpoint stuck at -34.7 ps for 2,900 of them).
# Here each round times the design once, takes every endpoint whose hold
# slack, worse of the two corners, is under the margin, and puts a chain of
# BUFx2 (RVT) in front of its pin, one buffer for each
# WCG_ECO_HOLD_BUFFER_HOLD ps missing (at most three), as many as its setup
# slack, less the setup margin, pays at WCG_ECO_HOLD_BUFFER_SETUP ps each.
# Most failing endpoints are scan inputs fed straight from the previous
# flop of their chain, which only a buffer at the pin mends.
proc ::wcg_eco_hold_round {margin setup_margin hold_step setup_step cell} {
    # Path ends are freed by the next search: names and slacks first
    set ends {}
    foreach path [find_timing_paths -path_delay min -group_path_count 100000 \
            -endpoint_path_count 1 -slack_max [expr {$margin - 0.001}] -sort_by_slack] {
        lappend ends [list [get_full_name [get_property $path endpoint]] \
            [get_property $path slack]]
    }
    set plan {}
    set skipped 0
    foreach end $ends {
        lassign $end name slack
        if {[catch {get_pins $name} pin] || $pin eq ""} {
            puts "ECO: hold endpoint $name ($slack ps) is no cell pin, left"
            incr skipped
            continue
        }
        set count [expr {min(3, int(ceil(($margin - $slack) / $hold_step)))}]
        # One path a group comes back (clk, and path delay for a crossing):
        # the worst of them counts
        foreach path [find_timing_paths -path_delay max -to $pin -group_path_count 1] {
            set setup [get_property $path slack]
            set count [expr {min($count, int(floor(($setup - $setup_margin) / $setup_step)))}]
        }
        if {$count < 1} {
            incr skipped
            continue
        }
        lappend plan [list $name $count]
    }
    set inserted 0
    foreach item $plan {
        lassign $item name count
        for {set k 0} {$k < $count} {incr k} {
            # Without names the buffer insertion crashes (makeNewInstName)
            incr ::wcg_eco_hold_count
            insert_buffer -buffer_cell $cell -load_pins [get_pins $name] \
                -buffer_name holdbuf_$::wcg_eco_hold_count \
                -net_name holdbuf_net_$::wcg_eco_hold_count
            incr inserted
        }
    }
    puts "ECO: hold round: [llength $ends] endpoints under [format %.0f $margin] ps,\
        $inserted buffers at [llength $plan], $skipped left (setup or no pin)"
    return $inserted
}
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
set ::wcg_eco_hold_count 0
for {set round 1} {$round <= $::env(WCG_ECO_HOLD_ROUNDS)} {incr round} {
    set count [::wcg_eco_hold_round $::env(WCG_ECO_HOLD_MARGIN) $::env(WCG_ECO_SETUP_MARGIN) \
        $::env(WCG_ECO_HOLD_BUFFER_HOLD) $::env(WCG_ECO_HOLD_BUFFER_SETUP) BUFx2_ASAP7_75t_R]
    write_timing_summary $reports/5_4_eco_hold_$round.txt
    if {!$count} {
        break
    }
}
puts "ECO: $::wcg_eco_hold_count hold buffers"
unset_path_exceptions -from [get_ports scan_en]
set_case_analysis 0 [get_ports scan_en]
write_timing_summary $reports/5_4_eco_hold.txt
orfs_write_db $results/5_4_eco_repaired.odb
