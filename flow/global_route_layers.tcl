# Before global route

# Scan port buffers
source $::env(WCG_FLOW)/port_buffers.tcl
global_connect
detailed_placement
check_placement

# Routing layers
# Signals keep the platform's M2 to M7. Clock nets are held to M4 to M7,
# because the tree was built and balanced with clock wires estimated on M5
# (flow/cts.tcl, flow/cts_balance.tcl). M4 to M7 are within a factor of two
# of M5's resistance per micron, M2 and M3 two to three times above it.
set_routing_layers -signal M2-M7 -clock M4-M7

# Clock trunk rule
# Tree nets that drive other tree cells get twice the spacing on M4 to M7,
# which keeps their coupling, and so the trunk's delay on the routed wires,
# close to the estimate it was balanced on. Leaf nets keep the default rule.
# The width stays the layer's own: the technology's width tables allow on
# M4 to M7 only 0.024 or 0.032 um and then steps of 0.096 or 0.128 um, so a
# doubled width is not a legal wire there. With doubled widths, 2,393 of the
# 2,455 markers left after R1's sixth detailed-route iteration were on
# clock nets, 2,306 of them 'Rect Only' on M4 and M5.
set tech [[ord::get_db] getTech]
set tech_micron [$tech getDbUnitsPerMicron]
set widths {}
set spacings {}
foreach name {M4 M5 M6 M7} {
    set layer [$tech findLayer $name]
    lappend widths $name [expr {double([$layer getWidth]) / $tech_micron}]
    lappend spacings $name [expr {2.0 * [$layer getSpacing] / $tech_micron}]
}
create_ndr -name clock_trunk -width $widths -spacing $spacings
set trunk_rule [[ord::get_db_block] findNonDefaultRule clock_trunk]

# Whether a pin is the clock input of a tree cell
proc tree_input {iterm} {
    set master [[[$iterm getInst] getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {([string match BUF* $master] && $pin eq "A") || ([string match ICG* $master] && $pin eq "CLK")} {
        return 1
    }
    return 0
}

set work [list [[[ord::get_db_block] findBTerm clk] getNet]]
set seen {}
set trunks 0
while {[llength $work]} {
    set net [lindex $work 0]
    set work [lrange $work 1 end]
    if {[dict exists $seen [$net getName]]} {
        continue
    }
    dict set seen [$net getName] 1
    set feeds_tree 0
    foreach iterm [$net getITerms] {
        if {![tree_input $iterm]} {
            continue
        }
        set feeds_tree 1
        foreach out [[$iterm getInst] getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                lappend work [$out getNet]
            }
        }
    }
    if {$feeds_tree} {
        $net setNonDefaultRule $trunk_rule
        incr trunks
    }
}
puts "Clock trunk rule on $trunks of [dict size $seen] clock nets"
