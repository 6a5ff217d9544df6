# ECO, second session: the swaps on the routed database
# flow/eco.tcl chose the swaps on the extracted layout and wrote them to
# 5_4_eco_changes.txt, one line each: cell, old master, new master. This
# session reads the routed database as detailed routing wrote it, with no
# extraction and no global router, swaps each cell's master (same
# footprint and pins), and writes 5_4_eco.odb only if every signal net's
# wire is still what it was, patches included.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

set db [ord::get_db]
set block [ord::get_db_block]
set results $::env(RESULTS_DIR)

# Each signal net's wire: its entry and shape counts (patches included), or none
proc wire_digest {block} {
    set digest {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            dict set digest [$net getName] none
        } else {
            dict set digest [$net getName] [list [$wire length] [$wire count]]
        }
    }
    return $digest
}

set before [wire_digest $block]

set changes [open $results/5_4_eco_changes.txt]
set swapped 0
while {[gets $changes line] >= 0} {
    # Split on blanks, not as a Tcl list: cell names hold backslashes.
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] != 3} {
        error "ECO apply: cannot read the line '$line'"
    }
    lassign $fields name old new
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "ECO apply: no cell $name"
    }
    if {[[$inst getMaster] getName] ne $old} {
        error "ECO apply: $name is [[$inst getMaster] getName], not $old"
    }
    set master [$db findMaster $new]
    if {$master eq "NULL" || ![$inst swapMaster $master]} {
        error "ECO apply: $name cannot take $new"
    }
    incr swapped
}
close $changes

set after [wire_digest $block]
set changed 0
dict for {name item} $before {
    if {![dict exists $after $name] || [dict get $after $name] ne $item} {
        incr changed
        if {$changed <= 5} {
            puts "ECO apply: wire of $name changed: $item -> [expr {[dict exists $after $name] ? [dict get $after $name] : {gone}}]"
        }
    }
}
set unrouted 0
dict for {name item} $after {
    if {$item eq "none"} {
        set net [$block findNet $name]
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            incr unrouted
        }
    }
}
puts "ECO apply: $swapped cells swapped, $changed wires changed, $unrouted signal nets without a wire"
if {$changed || $unrouted} {
    error "ECO apply: the routing was not kept"
}
orfs_write_db $results/5_4_eco.odb
