# Clock tree check: register skew at one corner and mode, clock pin slew at TT
#
#   CHECK_DB=layout.odb CHECK_CORNER=SS|TT|FF CHECK_MODE=func|shift \
#   [CHECK_PARASITICS=file.spef|extract|placement] openroad -exit scripts/check_clock.tcl

set root [file normalize [file join [file dirname [info script]] ..]]
set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set parasitics [expr {[info exists ::env(CHECK_PARASITICS)] ? $::env(CHECK_PARASITICS) : "extract"}]
set skew_limit 80.0
set slew_limit 60.0
set platform $::env(FLOW_HOME)/platforms/asap7

# Liberty of one corner, every flavour, newest release of each group
set libraries {}
foreach group {AO INVBUF OA SIMPLE SEQ} {
    foreach flavour {LVT RVT SLVT} {
        set found [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_*.lib*]]
        if {![llength $found]} {
            error "no $group $flavour Liberty at $corner"
        }
        lappend libraries [lindex $found end]
    }
}
foreach macro {fakeram7_256x32 fakeram_256x128 fakeram_256x64} {
    lappend libraries $platform/lib/NLDM/$macro.lib
}
foreach library $libraries {
    read_liberty $library
}
read_db $::env(CHECK_DB)

# Constraints of the mode, with the built tree
set ::clock_tree_built 1
read_sdc $root/constraints/$mode.sdc

# Parasitics
source $platform/setRC.tcl
switch -glob -- $parasitics {
    extract {
        extract_parasitics -ext_model_file $platform/rcx_patterns.rules
        set spef [file join [file dirname $::env(CHECK_DB)] check_clock_$corner.spef]
        write_spef $spef
        read_spef $spef
    }
    placement {
        # Clock nets are routed on M5 to M7 (flow/route.mk), so their
        # estimate takes M5's resistance and capacitance.
        set_wire_rc -clock -layer M5
        estimate_parasitics -placement
    }
    default {
        read_spef $parasitics
    }
}

set failures 0

# Register skew
# The arrival at each register is midway between its early and late arrival,
# as for the port budgets. Clock gates and memories are not registers here.
set arrivals [::clock_arrival::latencies [::clock_arrival::macros]]
foreach clock [lsort [dict keys $arrivals]] {
    set times {}
    set earliest ""
    set latest ""
    dict for {pin corners} [dict get $arrivals $clock] {
        dict for {scene time} $corners {
            lappend times $time
            if {$earliest eq "" || $time < [lindex $earliest 0]} {
                set earliest [list $time [get_full_name $pin]]
            }
            if {$latest eq "" || $time > [lindex $latest 0]} {
                set latest [list $time [get_full_name $pin]]
            }
        }
    }
    set skew [sta::time_sta_ui [expr {[lindex $latest 0] - [lindex $earliest 0]}]]
    set mean [sta::time_sta_ui [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
    puts [format "%s %s %s: %d registers, latency %.1f to %.1f ps (mean %.1f), skew %.1f ps" \
        $mode $corner $clock [llength $times] [sta::time_sta_ui [lindex $earliest 0]] \
        [sta::time_sta_ui [lindex $latest 0]] $mean $skew]
    puts "  earliest [lindex $earliest 1], latest [lindex $latest 1]"
    if {$clock eq "clk" && $skew > $skew_limit} {
        puts [format "FAIL %s %s: core skew %.1f ps is above %.0f ps" $mode $corner $skew $skew_limit]
        incr failures
    }
}

# Memories against the registers' mean
foreach inst [get_cells -hierarchical -filter "ref_name =~ fakeram*"] {
    set pin [get_pins [get_full_name $inst]/clk]
    set vertex [lindex [[lindex $pin 0] vertices] 0]
    dict for {clock corners} [::clock_arrival::at_vertex $vertex rise] {
        dict for {scene time} $corners {
            puts [format "  memory %s: %.1f ps" [get_full_name $inst] [sta::time_sta_ui $time]]
        }
    }
}

# Clock pin slew at TT
# Registers, clock gates and memories are held to the registers' limit.
if {$corner eq "TT"} {
    set pins [concat [all_registers -clock_pins] [get_pins -hierarchical *u_icg/CLK] \
        [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ fakeram*"] -filter "name == clk"]]
    set worst 0.0
    set worst_pin ""
    set over 0
    foreach pin $pins {
        set slew [get_property $pin slew_max]
        if {$slew > $worst} {
            set worst $slew
            set worst_pin [get_full_name $pin]
        }
        if {$slew > $slew_limit} {
            incr over
        }
    }
    puts [format "%s TT: clock pin slew at most %.1f ps (%s), %d of %d pins above %.0f ps" \
        $mode $worst $worst_pin $over [llength $pins] $slew_limit]
    if {$over} {
        puts [format "FAIL %s TT: %d clock pins above %.0f ps" $mode $over $slew_limit]
        incr failures
    }
}

if {$failures} {
    exit 1
}
