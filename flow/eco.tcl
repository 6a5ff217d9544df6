# ECO on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

set block [ord::get_db_block]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
source $::env(WCG_FLOW)/timing_summary.tcl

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
proc read_extraction {spef} {
    foreach corner $::env(CORNERS) {
        read_spef -reduce -corner $corner $spef
    }
}
estimate_parasitics -placement
read_extraction $spef
write_timing_summary $reports/5_4_eco_before.txt

set before_insts {}
foreach inst [$block getInsts] {
    dict set before_insts [$inst getName] [[$inst getMaster] getName]
}

# Threshold swaps, in rounds
# A swap keeps the cell's footprint and pins, so the routed wires stay as
# they are. The few cells that the resizer sizes up instead go back to their
# own size, at the fastest threshold. The incremental window must be open
# first: on F1's routed database a swap outside it crashed in the global
# router's callback (GlobalRouter::addDirtyNet).
#
# The resizer estimates every net of a cell it touches from placement, and
# that estimate is short of the routed wire: in R4d the swaps reached
# +5.8 ps on it and -13.1 ps on the final extraction, where the worst
# stage, an OAI21x1 at RVT left unswapped, drove 11.2 fF of routed wire in
# 195 ps. So the extraction is read again after each round, which gives
# every net its routed parasitics back, and the next round starts from
# that. Rounds stop at positive slack on the extraction, when a round
# swaps nothing new, or after WCG_ECO_SWAP_ROUNDS.
global_route -start_incremental
proc swapped_cells {block before_insts} {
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
    return [list $swapped $restored]
}
set swapped {}
for {set round 1} {$round <= $::env(WCG_ECO_SWAP_ROUNDS)} {incr round} {
    repair_timing -setup -sequence vt_swap -setup_margin $::env(WCG_ECO_SETUP_MARGIN) \
        -repair_tns $::env(WCG_ECO_SWAP_TNS_PERCENT) -max_iterations $::env(WCG_ECO_SWAP_ITERATIONS) \
        -skip_last_gasp -verbose
    set previous [llength $swapped]
    lassign [swapped_cells $block $before_insts] swapped restored
    read_extraction $spef
    set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
    puts [format "ECO: round %d, %d cells swapped to a faster threshold (%d back at their own size), setup %.1f ps on the extraction" \
        $round [llength $swapped] $restored $setup_slack]
    if {$setup_slack >= 0 || [llength $swapped] == $previous} {
        break
    }
}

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
read_extraction $spef

# Hold by slower thresholds
# Hold buffers on the routed layout are gone (below), so a hold miss is
# mended by swapping cells of each failing path to a slower threshold, SL
# to L and L to R, which keeps every footprint and wire. A cell is swapped
# only where the worst setup slack through it is at least
# WCG_ECO_HOLD_SETUP_GUARD divided by the round's number, so that later
# rounds reach cells that setup needs more of, and a round that leaves
# setup negative where it was not is taken back whole. R7's global route
# ended with hold at -4.0 ps at FF after the clock balance, and its routed
# layout at -9.3 ps; on that layout the first round (37 cells) took hold to
# -1.1 ps at FF. Trying the other thresholds of a capturing flop made its
# miss worse there (-1.8 and -2.3 ps), so that is not done (run record 17).
# A master's next threshold, faster or slower, or none; the clock step and
# the slew passes below use them too.
proc faster_master {master} {
    if {[regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> base vt]} {
        return [expr {$vt eq "R" ? "${base}L" : "${base}SL"}]
    }
    return ""
}
proc slower_master {master} {
    if {[regexp {^(.*_ASAP7_75t_)(SL|L)$} $master -> base vt]} {
        return [expr {$vt eq "SL" ? "${base}L" : "${base}R"}]
    }
    return ""
}
set setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_swapped 0
for {set round 1} {$round <= $::env(WCG_ECO_HOLD_ROUNDS)} {incr round} {
    set paths [find_timing_paths -path_delay min -group_path_count $::env(WCG_ECO_HOLD_PATHS) \
        -endpoint_path_count 1 -slack_max $::env(WCG_ECO_HOLD_TARGET)]
    if {![llength $paths]} {
        break
    }
    foreach path [lrange $paths 0 4] {
        puts [format "ECO: hold round %d, %.1f ps from %s to %s" $round [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
    # The paths go stale at the first swap, so their cells are listed first.
    set candidates {}
    foreach path $paths {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "output" || [catch {get_cells -of_objects $pin} cell] || ![llength $cell]} {
                continue
            }
            dict set candidates [get_full_name $cell] [get_full_name $pin]
        }
    }
    set round_swaps {}
    dict for {name pin_name} $candidates {
        set cell [get_cells $name]
        set master [get_property $cell ref_name]
        set slower [slower_master $master]
        set setup [get_property [get_pins $pin_name] slack_max]
        if {$slower eq "" || $setup eq "" || $setup < $::env(WCG_ECO_HOLD_SETUP_GUARD) / $round} {
            continue
        }
        replace_cell $cell $slower
        dict set round_swaps $name $master
    }
    read_extraction $spef
    set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set hold_now [sta::time_sta_ui [sta::worst_slack_cmd min]]
    if {$setup_slack < min($setup_before, 0.0)} {
        dict for {name master} $round_swaps {
            replace_cell [get_cells $name] $master
        }
        read_extraction $spef
        puts [format "ECO: hold round %d, %d cells to a slower threshold taken back: setup %.1f ps against %.1f ps" \
            $round [dict size $round_swaps] $setup_slack $setup_before]
        break
    }
    incr hold_swapped [dict size $round_swaps]
    puts [format "ECO: hold round %d, %d cells to a slower threshold, hold %.1f ps and setup %.1f ps on the extraction" \
        $round [dict size $round_swaps] $hold_now $setup_slack]
    if {![dict size $round_swaps]} {
        break
    }
}
puts "ECO: $hold_swapped cells swapped to a slower threshold for hold"

# Hold at the flops' clocks
# A miss left once every cell of its path is at the slowest threshold can
# only be mended by a later launch or an earlier capture. On R7's routed
# layout such misses (-1.1 ps at FF) ran straight from one flop's QN to the
# next one's SI. On R9's the worst (-11.3 ps at FF) came from the port
# scan_in[6] through a hold buffer and a wire buffer, both at RVT already:
# a port path has no launching flop, and its budget counts from the clock's
# mean arrival, so only an earlier capture mends it. The clock cells of the
# launching flop, from its leaf up, are tried at each slower threshold, and
# those of the capturing flop at each faster one, on the extraction read
# again after each trial. A trial is kept only where the total negative
# hold slack rises, the worst hold slack does not fall, and setup stays at
# the margin or at what it was if that was less. The total, not the worst,
# judges a trial: in R9 the one launch buffer tried (of the queue_data
# misses, -3.0 ps) was judged by the worst, which the port path held, so
# nothing could count as better. Trials stop at WCG_ECO_CLOCK_TRIALS, each
# costing one read of the extraction.
proc clock_cells {pin levels} {
    set cells {}
    while {[llength $cells] < $levels} {
        set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        if {![llength $drivers]} {
            break
        }
        set cell [get_cells -of_objects [lindex $drivers 0]]
        lappend cells [get_full_name $cell]
        # A buffer's or inverter's A, a clock gate's CLK
        set next ""
        foreach input [get_pins -of_objects $cell -filter "direction == input"] {
            if {[get_property $input lib_pin_name] in {A CLK}} {
                set next $input
            }
        }
        if {$next eq ""} {
            break
        }
        set pin $next
    }
    return $cells
}
proc hold_figures {} {
    return [list [sta::time_sta_ui [sta::total_negative_slack_cmd min]] \
        [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::worst_slack_cmd max]]]
}
set setup_floor [expr {min([sta::time_sta_ui [sta::worst_slack_cmd max]], $::env(WCG_ECO_SETUP_MARGIN))}]
set clock_swaps 0
set trials 0
set tried {}
set paths [find_timing_paths -path_delay min -group_path_count $::env(WCG_ECO_CLOCK_PATHS) \
    -endpoint_path_count 1 -slack_max 0]
set endpoints {}
foreach path $paths {
    lappend endpoints [get_full_name [get_property $path endpoint]]
}
foreach endpoint_name $endpoints {
    set endpoint [get_pins $endpoint_name]
    set path [find_timing_paths -path_delay min -to $endpoint]
    if {[get_property $path slack] >= 0} {
        continue
    }
    set start [get_property $path startpoint]
    # Capture first: it serves port paths too.
    set moves {}
    foreach clock_pin [get_pins -of_objects [get_cells -of_objects $endpoint] -filter "is_clock"] {
        foreach name [clock_cells $clock_pin $::env(WCG_ECO_CAPTURE_LEVELS)] {
            lappend moves $name faster
        }
    }
    if {![catch {get_cells -of_objects $start} flop] && [llength $flop]} {
        foreach clock_pin [get_pins -of_objects $flop -filter "is_clock"] {
            foreach name [clock_cells $clock_pin $::env(WCG_ECO_LAUNCH_LEVELS)] {
                lappend moves $name slower
            }
        }
    }
    foreach {name direction} $moves {
        if {[dict exists $tried $name]} {
            continue
        }
        dict set tried $name 1
        set cell [get_cells $name]
        set master [get_property $cell ref_name]
        set best $master
        lassign [hold_figures] tns_best hold_best
        set trial $master
        while {$trials < $::env(WCG_ECO_CLOCK_TRIALS) && [set trial [${direction}_master $trial]] ne ""} {
            replace_cell $cell $trial
            read_extraction $spef
            incr trials
            lassign [hold_figures] tns_try hold_try setup_try
            set kept [expr {$tns_try > $tns_best && $hold_try >= $hold_best && $setup_try >= $setup_floor}]
            puts [format "ECO: clock cell %s as %s for %s: hold %.1f ps (total %.1f ps), setup %.1f ps%s" \
                $name $trial [get_full_name $endpoint] $hold_try $tns_try $setup_try [expr {$kept ? ", kept" : ""}]]
            if {!$kept} {
                break
            }
            set tns_best $tns_try
            set hold_best $hold_try
            set best $trial
        }
        if {[get_property $cell ref_name] ne $best} {
            replace_cell $cell $best
            read_extraction $spef
        }
        if {$best ne $master} {
            incr clock_swaps
        }
        if {[get_property [find_timing_paths -path_delay min -to $endpoint] slack] >= 0} {
            break
        }
    }
}
puts "ECO: $clock_swaps clock cells swapped for hold in $trials trials"

# Slew by faster thresholds
# A net over the slew limit gets its driver at a faster threshold, which
# keeps the footprint and the wire, where hold through the driver has the
# margin. R7's final layout had 10 pins at 322.3 ps against 320 ps at FF
# (the command's electrical check).
# The pins over the slew limit, in the order of the violator report; both
# slew passes start from them.
proc slew_pins {} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set text [sta::redirect_string_end]
    set pins {}
    foreach line [split $text "\n"] {
        if {![string match "*VIOLATED*" $line]} {
            continue
        }
        set pin_name [lindex [regexp -all -inline {\S+} $line] 0]
        if {![catch {get_pins $pin_name} pin] && [llength $pin]} {
            lappend pins $pin
        }
    }
    return $pins
}
set slew_swaps 0
for {set round 1} {$round <= 2 && [sta::max_slew_violation_count] > 0} {incr round} {
    set drivers {}
    foreach pin [slew_pins] {
        foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
            dict set drivers [get_full_name $driver] 1
        }
    }
    set count 0
    foreach driver_name [dict keys $drivers] {
        set driver [get_pins $driver_name]
        set cell [get_cells -of_objects $driver]
        set faster [faster_master [get_property $cell ref_name]]
        set hold [get_property $driver slack_min]
        if {$faster eq "" || ($hold ne "" && $hold < $::env(WCG_ECO_HOLD_MARGIN))} {
            puts "ECO: slew driver $driver_name left ([get_property $cell ref_name], hold $hold ps)"
            continue
        }
        replace_cell $cell $faster
        incr count
    }
    read_extraction $spef
    incr slew_swaps $count
    puts "ECO: slew round $round, $count drivers to a faster threshold, [sta::max_slew_violation_count] slew misses left"
    if {!$count} {
        break
    }
}

# Slew by lighter loads
# Where the driver is at its fastest threshold already, the loads at SLVT
# go to LVT, whose input pins load the net less (AO21x1's A2: 0.693 fF at
# SLVT, 0.663 at LVT, 0.634 at RVT, FF), where setup through them has
# WCG_ECO_SLEW_SETUP_GUARD. A round that leaves setup or hold negative
# where they were not, or no fewer slew misses, is taken back whole. On
# R7b the one such net (63 loads) was 2.3 ps over the 320 ps limit at FF.
proc slew_nets {} {
    set nets {}
    foreach pin [slew_pins] {
        dict set nets [get_full_name [get_nets -of_objects $pin]] 1
    }
    return [dict keys $nets]
}
for {set round 1} {$round <= 2 && [sta::max_slew_violation_count] > 0} {incr round} {
    set misses [sta::max_slew_violation_count]
    set setup_now [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set hold_now [sta::time_sta_ui [sta::worst_slack_cmd min]]
    set round_swaps {}
    foreach net_name [slew_nets] {
        if {[catch {get_pins -of_objects [get_nets $net_name] -filter "direction == input"} loads]} {
            puts "ECO: slew net $net_name not found: $loads"
            continue
        }
        foreach load $loads {
            set cell [get_cells -of_objects $load]
            set name [get_full_name $cell]
            set master [get_property $cell ref_name]
            if {[dict exists $round_swaps $name] || ![regexp {_ASAP7_75t_SL$} $master]} {
                continue
            }
            set worst ""
            foreach out [get_pins -of_objects $cell -filter "direction == output"] {
                set slack [get_property $out slack_max]
                if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
                    set worst $slack
                }
            }
            if {$worst eq "" || $worst < $::env(WCG_ECO_SLEW_SETUP_GUARD)} {
                continue
            }
            replace_cell $cell [slower_master $master]
            dict set round_swaps $name $master
        }
    }
    if {![dict size $round_swaps]} {
        break
    }
    read_extraction $spef
    set setup_try [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set hold_try [sta::time_sta_ui [sta::worst_slack_cmd min]]
    set misses_try [sta::max_slew_violation_count]
    puts [format "ECO: slew loads round %d, %d loads to a slower threshold: %d slew misses (from %d), setup %.1f ps, hold %.1f ps" \
        $round [dict size $round_swaps] $misses_try $misses $setup_try $hold_try]
    if {$misses_try >= $misses || $setup_try < min($setup_now, 0.0) || $hold_try < min($hold_now, 0.0)} {
        dict for {name master} $round_swaps {
            replace_cell [get_cells $name] $master
        }
        read_extraction $spef
        puts "ECO: slew loads round $round taken back"
        break
    }
}
write_timing_summary $reports/5_4_eco_swaps.txt

# Hold and design figures after the swaps
# Hold misses are reported and left; the swaps that would make them worse
# were taken back above. Slew and capacitance misses are reported too.
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
unset_path_exceptions -from [get_ports scan_en]
set_case_analysis 0 [get_ports scan_en]
set slew_misses [sta::max_slew_violation_count]
set cap_misses [sta::max_capacitance_violation_count]
puts [format "ECO: hold %.1f ps with scan_en free, %d slew and %d capacitance misses" \
    $hold_slack $slew_misses $cap_misses]

# The changes, for a session of their own
# This session does not write the database. Its extraction rewrote every
# wire without the patches that detailed routing adds (184,067 of them on
# R4's routed layout, 13 left), and ending the incremental window took the
# wires off every net of a swapped cell (959 nets in R4d). R4d's final
# layout had both faults, and the sign-off command found them as opens,
# missing parasitics and DRC markers. flow/eco_apply.tcl makes the swaps
# on the routed database as it was written, and checks that every wire
# stays as it was.
#
# Hold buffers on the routed layout, tried in R4b to R4d, are gone: their
# route of the changed nets stopped on DRT-1231, and a second try met
# 1,432,584 markers (run record 15).
set changes [open $results/5_4_eco_changes.txt w]
set count 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $before_insts $name]} {
        error "ECO: $name was added, and only swaps are applied"
    }
    if {[dict get $before_insts $name] ne $master} {
        puts $changes "$name [dict get $before_insts $name] $master"
        incr count
    }
}
close $changes
dict for {name master} $before_insts {
    if {[$block findInst $name] eq "NULL"} {
        error "ECO: $name was removed, and only swaps are applied"
    }
}
puts "ECO: $count swaps written to 5_4_eco_changes.txt"
