# Liberty model of one corner against the block's own timing on the final layout
#
#   make -C $FLOW_HOME DESIGN_CONFIG=flow/backend.mk ... run RUN_SCRIPT=scripts/check_models.tcl \
#       CHECK_CORNER=SS|TT|FF [CHECK_MODEL=wcg_XX.lib]

set corner $::env(CHECK_CORNER)
set model [expr {[info exists ::env(CHECK_MODEL)] ? $::env(CHECK_MODEL) : "$::env(WCG_VIEWS)/wcg_$corner.lib"}]
set results $::env(RESULTS_DIR)
set load 4.0
set relative_limit 0.02
set absolute_limit 2.0
set arcs {
    clk  tap_data[0]   output
    clk  tap_data[31]  output
    clk  tap_data[63]  output
    clk  req_data[0]   setup
    clk  req_data[64]  setup
    clk  req_data[127] setup
    pclk prdata[0]     output
    pclk prdata[15]    output
    pclk prdata[31]    output
}

proc fail {message} {
    puts "FAIL $message"
    exit 1
}

# Header and body of each group that matches pattern
proc groups {text pattern} {
    set found {}
    set start 0
    while {[regexp -indices -start $start -- $pattern $text header]} {
        set open [lindex $header 1]
        set depth 0
        for {set i $open} {$i < [string length $text]} {incr i} {
            set char [string index $text $i]
            if {$char eq "\{"} {
                incr depth
            } elseif {$char eq "\}" && [incr depth -1] == 0} {
                break
            }
        }
        if {$depth} {
            fail "unbalanced group [string range $text {*}$header]"
        }
        lappend found [string range $text {*}$header] [string range $text [expr {$open + 1}] [expr {$i - 1}]]
        set start $i
    }
    return $found
}

proc numbers {text attribute where} {
    if {![regexp "\\m$attribute\\s*\\(\\s*\"(\[^\"\]*)\"" $text -> list]} {
        fail "$where: no $attribute"
    }
    set values {}
    foreach value [split $list ,] {
        set value [string trim $value]
        if {![string is double -strict $value]} {
            fail "$where: unparsed $attribute value '$value'"
        }
        lappend values $value
    }
    return $values
}

# Linear in load between the table's points and beyond its ends
proc lookup {table load} {
    lassign $table points values
    if {[llength $points] == 1} {
        return [lindex $values 0]
    }
    set i 0
    while {$i < [llength $points] - 2 && $load > [lindex $points $i+1]} {
        incr i
    }
    lassign [lrange $points $i $i+1] x1 x2
    lassign [lrange $values $i $i+1] y1 y2
    return [expr {$y1 + ($y2 - $y1) * ($load - $x1) / ($x2 - $x1)}]
}

# Model arcs
if {![file readable $model]} {
    fail "$corner: no model $model"
}
set source [open $model]
set text [read $source]
close $source
set expected {}
foreach {clock port kind} $arcs {
    set type [dict get {output rising_edge setup setup_rising} $kind]
    set pin [groups $text "\\mpin\\s*\\(\\s*\"[string map {[ \\[ ] \\]} $port]\"\\s*\\)\\s*\\\{"]
    if {![llength $pin]} {
        fail "$corner: no pin $port in $model"
    }
    set body [lindex $pin 1]
    set found 0
    foreach {header timing} [groups $body {\mtiming\s*\(\s*\)\s*\{}] {
        if {[regexp "related_pin\\s*:\\s*\"?$clock\"?\\s*;" $timing]
            && [regexp "timing_type\\s*:\\s*$type\\s*;" $timing]} {
            set found 1
            break
        }
    }
    if {!$found} {
        fail "$corner: no $type arc from $clock at $port in $model"
    }
    if {$kind eq "output"} {
        if {![regexp {\mcapacitance\s*:\s*([^;\s]+)\s*;} $body -> capacitance]
            || ![string is double -strict $capacitance]} {
            fail "$corner: no capacitance at $port in $model"
        }
        foreach edge {rise fall} {
            set table [lindex [groups $timing "\\mcell_$edge\\s*\\(\[^)\]*\\)\\s*\\\{"] 1]
            if {$table eq ""} {
                fail "$corner: no cell_$edge from $clock at $port in $model"
            }
            set points [expr {[regexp {\mindex_1} $table] ? [numbers $table index_1 "$corner cell_$edge at $port"] : 0}]
            set values [numbers $table values "$corner cell_$edge at $port"]
            if {[llength $points] != [llength $values]} {
                fail "$corner: cell_$edge at $port has [llength $points] loads and [llength $values] values"
            }
            # The pin's capacitance is the block's own net, and the top level
            # adds it to the load (OpenSTA does), so the table is read at the sum.
            dict set expected "$clock $port $edge" [lookup [list $points $values] [expr {$capacitance + $load}]]
        }
    } else {
        foreach edge {rise fall} {
            set table [lindex [groups $timing "\\m${edge}_constraint\\s*\\(\[^)\]*\\)\\s*\\\{"] 1]
            if {$table eq ""} {
                fail "$corner: no ${edge}_constraint from $clock at $port in $model"
            }
            set values [numbers $table values "$corner ${edge}_constraint at $port"]
            if {[llength $values] != 1} {
                fail "$corner: ${edge}_constraint at $port is a table, not a scalar"
            }
            dict set expected "$clock $port $edge" [lindex $values 0]
        }
    }
}

# Layout at this corner only
set libraries [dict get {SS WC_NLDM_LIB_FILES TT TC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES} $corner]
foreach library [concat $::env($libraries) $::env(ADDITIONAL_LIBS)] {
    read_liberty $library
}
read_db $results/6_final.odb

# Constraints without the port drivers
set source [open $::env(WCG_ROOT)/constraints/func.sdc]
set lines [lsearch -all -inline -not -glob [split [read $source] \n] "set_driving_cell*"]
close $source
set channel [file tempfile sdc wcg_models.sdc]
puts $channel [join $lines \n]
close $channel
set ::clock_tree_built 1
read_sdc $sdc
file delete $sdc
read_spef $results/6_final.spef

# Conditions of the models
# write_timing_model sets the port delays, port loads and derates aside, and
# adds no clock uncertainty. Its tables have no slew axis and were made from
# ideal edges at the ports, so the layout is timed the same way here.
unset_timing_derate
set_clock_uncertainty 0 [all_clocks]
set_input_transition 0 [all_inputs]
foreach {clock port kind} $arcs {
    if {$kind eq "output"} {
        set_load $load [get_ports $port]
    }
}

# Model against layout
set failures 0
foreach {clock port kind} $arcs {
    foreach edge {rise fall} {
        if {$kind eq "output"} {
            set ends [find_timing_paths -rise_from [get_clocks $clock] -${edge}_to [get_ports $port] \
                -path_delay max -sort_by_slack]
        } else {
            set ends [find_timing_paths -${edge}_from [get_ports $port] -rise_to [get_clocks $clock] \
                -path_delay max -sort_by_slack]
        }
        if {![llength $ends]} {
            fail "$corner: no layout path for $clock $port $edge"
        }
        set end [lindex $ends 0]
        if {$kind eq "output"} {
            # Launched at the clock's rising edge at time zero
            set layout [sta::time_sta_ui [$end data_arrival_time]]
            set name "$clock to $port $edge"
        } else {
            # The input delays keep their reference pins, since OpenSTA cannot
            # replace those, so the setup time is counted from the arrival at
            # the port. The capture edge is one period after the launch.
            set arrival [sta::time_sta_ui [[[$end path] start_path] arrival]]
            set period [get_property [get_clocks $clock] period]
            set layout [expr {$period - [sta::time_sta_ui [$end slack]] - $arrival}]
            set name "$port $edge setup to $clock"
        }
        set value [dict get $expected "$clock $port $edge"]
        set difference [expr {$value - $layout}]
        set limit [expr {max($absolute_limit, $relative_limit * abs($layout))}]
        set line [format "%s %s: model %.2f ps, layout %.2f ps, difference %+.2f ps (limit %.2f ps)" \
            $corner $name $value $layout $difference $limit]
        if {abs($difference) > $limit} {
            puts "FAIL $line"
            incr failures
        } else {
            puts $line
        }
    }
}

if {$failures} {
    puts "FAIL $corner: $failures of [expr {[llength $arcs] / 3 * 2}] arcs of [file tail $model] outside the limit"
    exit 1
}
puts "$corner: every checked arc of [file tail $model] within the limit"
