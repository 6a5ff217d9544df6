# ECO on the routed database, padding and setup repair
#
# Run through the flow's environment (make eco-setup). Reads 5_route.odb,
# extracts it, pads the clock tree, repairs design and setup with the
# extracted parasitics and writes 5_4_eco_setup.odb with the extraction
# (5_4_eco_input.spef). flow/eco_repair.tcl repairs hold on it, and
# flow/eco.tcl legalizes and routes the result.
#
# Why: the balanced tree and the timing repair after it were judged with
# parasitics estimated from placement. On the routed and extracted layout of
# B3 the registers of clk spread over 113.9 ps at SS against 58.2 ps
# estimated, and setup fell from -16.3 ps after the tree to -123.6 ps, hold
# from -69.0 to -92.5 ps (run records, ECO on the routed layout).
#
# Steps:
#   0. nets that bear a port's name without carrying it are renamed
#   1. the extracted parasitics of the routed layout at both corners;
#      nets that an edit touches are estimated from placement from then on
#   1b. clock nets with a pin over the slew limit are split
#   2. rounds of clock padding (flow/cts_balance.tcl) on the extracted
#      arrivals: early subtrees get BUFx4 chains at their load pin
#   3. design repair, setup repair
#   3b. hold repair in flow/eco_repair.tcl, 4. to 6. in flow/eco.tcl
#
# Settings (environment):
#   WCG_ECO_SPLIT_SLEW     clock pin slew at SS that splits a net
#   WCG_ECO_WINDOW         clock padding window in ps at SS
#   WCG_ECO_ROUNDS         rounds of clock padding
#   WCG_ECO_SETUP_MARGIN   setup margin in ps
#   WCG_ECO_TNS_PERCENT    share of failing setup endpoints repaired

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

set block [ord::get_db_block]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
source $::env(WCG_FLOW)/timing_summary.tcl

# Constraints with the built tree
set ::clock_tree_built 1
read_sdc $::env(WCG_SDC_FILE)
set_propagated_clock [all_clocks]

# 0. Nets named after a port they do not carry
# Databases routed before flow/port_buffers.tcl kept output ports on their
# own nets (B3, E1l) carry a net named after a port that it does not carry,
# and the written netlist joins the two (scan_out[0] on B3). Renaming the
# net changes no connection and no wire.
set renamed 0
foreach bterm [$block getBTerms] {
    set net [$block findNet [$bterm getName]]
    if {$net eq "NULL" || [$bterm getNet] eq $net} {
        continue
    }
    $net rename "[regsub -all {[^A-Za-z0-9_]} [$bterm getName] _]core"
    puts "ECO: net [$bterm getName] does not carry its port, renamed [$net getName]"
    incr renamed
}
puts "ECO: $renamed nets renamed"

# 1. Parasitics of the routed layout
remove_fillers
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $results/5_4_eco_input.spef
write_spef $spef
# The padding reads the whole networks. For the repairs they are reduced
# as they are read, which gives the same slack. Reduced models cannot follow
# an edit, so the padding must not read them: in a trial, a padded net lost
# its model and its registers came 140 ps early.
proc ::wcg_eco_read_spef {spef args} {
    foreach corner $::env(CORNERS) {
        read_spef {*}$args -corner $corner $spef
    }
}
::wcg_eco_read_spef $spef
write_timing_summary $reports/5_4_eco_before.txt

# 1b. Clock pin slew on the extracted wires
# The tree stage split its slow clock nets on estimated wires, and on E1l's
# routed layout five clock pins still reached 61 to 101 ps at TT. Each clock
# net with a pin over the limit at SS is split once more here. Old cells keep
# their places in the ECO, so a driver that the split moves beside its one far
# load goes back, and that net is left as it is.
source $::env(WCG_FLOW)/cts_balance.tcl
# New pads and splits are numbered after the tree stage's
foreach inst [$block getInsts] {
    if {[regexp {^clk(pad|split)_([0-9]+)$} [$inst getName] -> kind number] && $number > $::wcg_balance::added} {
        set ::wcg_balance::added $number
    }
}
set places {}
foreach inst [$block getInsts] {
    dict set places [$inst getId] [$inst getLocation]
}
set split [::wcg_balance::split_round $::env(WCG_ECO_SPLIT_SLEW)]
foreach inst [$block getInsts] {
    set id [$inst getId]
    if {[dict exists $places $id] && [dict get $places $id] ne [$inst getLocation]} {
        $inst setLocation {*}[dict get $places $id]
        puts "ECO: [$inst getName] keeps its place, its net is left"
        incr split -1
    }
}
puts "ECO: $split clock nets split at $::env(WCG_ECO_SPLIT_SLEW) ps at SS"
if {$split} {
    estimate_parasitics -placement
    ::wcg_eco_read_spef $spef
}

# 2. Clock padding on the extracted arrivals
# Rounds as in the tree stage. A pad sits at its load pin, so its net has
# almost no wire; the padded nets keep their extracted parasitics, less the
# load pin that moved to the pad.
set ::wcg_balance::window $::env(WCG_ECO_WINDOW)
set ::wcg_balance::step $::env(WCG_BALANCE_STEP)
set ::wcg_balance::cell BUFx4_ASAP7_75t_L
set top 0.0
dict for {inst time} [::wcg_balance::sink_arrivals clk] {
    if {[[$inst getMaster] getType] ne "BLOCK" && $time > $top} {
        set top $time
    }
}
::wcg_balance::report clk "ECO, extracted"
puts [format "ECO: clock padding window %.1f to %.1f ps at SS" \
    [expr {$top - $::wcg_balance::window}] $top]
set padded 0
for {set round 1} {$round <= $::env(WCG_ECO_ROUNDS)} {incr round} {
    set count [::wcg_balance::round clk $top]
    incr padded $count
    ::wcg_balance::report clk "ECO round $round, $count buffers"
    if {!$count} {
        break
    }
}
puts "ECO: $padded clock pad buffers"

# The repairs estimate the nets they change from placement. The estimate
# is made for all nets, which clears the record of nets edited above, and
# the extraction is then read again over it.
estimate_parasitics -placement
::wcg_eco_read_spef $spef -reduce
write_timing_summary $reports/5_4_eco_padded.txt

# 3. Repair
# scan_en is held by case analysis in both modes; its tree is repaired for
# slew with the case lifted, and its own paths are left out of hold repair,
# as in flow/cts_repair.tcl. Hold is repaired with scan_en free, so that the
# shift paths into SI get their buffers.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose
set_case_analysis 0 [get_ports scan_en]
write_timing_summary $reports/5_4_eco_design.txt

repair_timing -setup -setup_margin $::env(WCG_ECO_SETUP_MARGIN) \
    -repair_tns $::env(WCG_ECO_TNS_PERCENT) -skip_last_gasp -verbose
write_timing_summary $reports/5_4_eco_setup.txt
orfs_write_db $results/5_4_eco_setup.odb

