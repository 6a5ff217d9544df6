# ECO on the routed database: what each net connects
#
# Sourced by flow/eco_repair.tcl and flow/eco.tcl, which compare the
# repaired database with the routed one (5_route.odb).

# Pins of every signal net, by net name. With placement set, each pin also
# carries its cell's master, location and orientation, so that a resized or
# moved cell changes its nets; without it only the connections count.
proc ::wcg_eco_net_pins {block placement} {
    set pins {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set items {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set item [list [$inst getName] [[$iterm getMTerm] getName]]
            if {$placement} {
                lappend item [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]
            }
            lappend items $item
        }
        foreach bterm [$net getBTerms] {
            lappend items [list [$bterm getName]]
        }
        dict set pins [$net getName] [lsort $items]
    }
    return $pins
}

# The routed database's net pins and its cells' masters, read into a
# database of their own
proc ::wcg_eco_routed {path placement} {
    set routed_db [odb::dbDatabase_create]
    odb::read_db $routed_db $path
    set routed_block [[$routed_db getChip] getBlock]
    set pins [::wcg_eco_net_pins $routed_block $placement]
    set insts {}
    foreach inst [$routed_block getInsts] {
        dict set insts [$inst getName] [[$inst getMaster] getName]
    }
    odb::dbDatabase_destroy $routed_db
    return [list $pins $insts]
}
