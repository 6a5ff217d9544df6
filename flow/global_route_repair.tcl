# Balance and repair on global-route parasitics

source $::env(WCG_FLOW)/timing_summary.tcl
source $::env(WCG_FLOW)/cts_balance.tcl
set reports $::env(REPORTS_DIR)

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
write_timing_summary $reports/5_1_grt_before.txt

# Each group of edits is legalized and the block routed again globally, which
# takes about three minutes. The incremental router left a few edges over
# capacity around padded clock pins with the trunk rule's wide nets.
proc reroute_edits {} {
    detailed_placement
    global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_repair.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
    estimate_parasitics -global_routing
}

# Design repair
repair_design_helper
reroute_edits

# Setup
repair_timing_helper -setup -max_iterations $::env(WCG_SETUP_ITERATIONS)
reroute_edits
write_timing_summary $reports/5_1_grt_setup.txt

# Hold in both modes
# With scan_en free, the paths into SI, which only shift mode times, are
# repaired with the functional ones. Its own paths to SE are left out, as
# in the tree stage, because each mode holds scan_en by case analysis.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
if {[catch {repair_timing_helper -hold -max_buffer_percent $::env(WCG_HOLD_BUFFER_PERCENT)} message]} {
    puts "Hold repair stopped: $message"
}
unset_path_exceptions -from [get_ports scan_en]
set_case_analysis 0 [get_ports scan_en]
reroute_edits

# Setup by threshold swaps
# A swap keeps the footprint, so no cell moves and the global routes stay.
# After the resizer's repair and the reroute that follows hold repair, they
# took G4 from -69.9 to -13.6 ps (run record 13).
repair_timing -setup -sequence vt_swap -setup_margin $::env(WCG_GRT_SWAP_MARGIN) \
    -repair_tns $::env(WCG_GRT_SWAP_TNS_PERCENT) -max_iterations $::env(WCG_GRT_SWAP_ITERATIONS) \
    -skip_last_gasp -verbose
write_timing_summary $reports/5_1_grt_swaps.txt

# Hold again after the swaps
# The swaps speed up paths that hold also times: in R6 they took hold at
# FF from +10.0 ps after the hold repair to -37.0 ps (TNS -6.26 ns), where
# R4's had cost 1.1 ps. Same settings and modes as the repair above.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
if {[catch {repair_timing_helper -hold -max_buffer_percent $::env(WCG_HOLD_BUFFER_PERCENT)} message]} {
    puts "Hold repair after the swaps stopped: $message"
}
unset_path_exceptions -from [get_ports scan_en]
set_case_analysis 0 [get_ports scan_en]
reroute_edits
write_timing_summary $reports/5_1_grt_hold.txt

# Clock balance
# The tree was balanced on placement estimates, and its spread on the routed
# wires was 118.6 ps in run F1 against 58.5 ps estimated. Early branches are
# padded again here, on the wires that detailed routing will follow. This
# comes after the repairs, because the resizer stopped on an inconsistent
# parasitics state (EST-0104) whenever it ran after a padding round, on G1
# and in trials on F1's tree.
# WCG_GRT_BALANCE_ROUNDS sets the rounds; flow/route.mk says why it is 0.
set ::wcg_balance::parasitics -global_routing
::wcg_balance::configure
# The pads and splits that the tree stage added keep their names in the
# database, while the name counter starts again in each session; in R6 the
# first pad here took an existing name, odb returned no net, and the
# balance stopped in round 1 (invalid command name "NULL") with the spread
# at 87.3 ps. The counter now starts past the highest existing index.
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^clk(?:pad|split)_(\d+)$} [$inst getName] -> index] && $index > $::wcg_balance::added} {
        set ::wcg_balance::added $index
    }
}
::wcg_balance::report clk "global route"
set top [::wcg_balance::latest_register clk]
for {set round 1} {$round <= $::env(WCG_GRT_BALANCE_ROUNDS)} {incr round} {
    if {[catch {::wcg_balance::round clk $top} count]} {
        puts "Clock balance at global route stopped in round $round: $count\n$::errorInfo"
        reroute_edits
        break
    }
    reroute_edits
    ::wcg_balance::report clk "global route, round $round, $count buffers"
    if {!$count} {
        break
    }
}

check_placement -verbose
::wcg_balance::report clk "global route, repaired"
write_timing_summary $reports/5_1_grt_timing.txt
