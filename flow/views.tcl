# Hand-off views of the final layout, one corner a session
#
# Run through the flow's environment with WCG_VIEW_CORNER set to SS, TT or FF,
# and WCG_VIEW_SOURCE naming an earlier stage than 6_final if need be.
# The TT session also writes the abstract and the netlist and GDS copies.

set corner $::env(WCG_VIEW_CORNER)
set views $::env(WCG_VIEWS)
set results $::env(RESULTS_DIR)
file mkdir $views

# One corner only
# With several corners loaded, the fast model gets the slow clock-to-output,
# which hides hold misses at the top level.
set libraries [dict get {SS WC_NLDM_LIB_FILES TT TC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES} $corner]
foreach library [concat $::env($libraries) $::env(ADDITIONAL_LIBS)] {
    read_liberty $library
}
set stem [expr {[info exists ::env(WCG_VIEW_SOURCE)] ? $::env(WCG_VIEW_SOURCE) : "6_final"}]
read_db $results/$stem.odb

# Constraints without the port drivers
# write_timing_model would count the clock port's driving cell into every arc.
set source [open $::env(WCG_ROOT)/constraints/func.sdc]
set text [read $source]
close $source
set sdc [open $views/wcg_$corner.sdc w]
puts $sdc "# Written by flow/views.tcl from constraints/func.sdc, without set_driving_cell"
foreach line [split $text \n] {
    if {![string match "set_driving_cell*" $line]} {
        puts $sdc $line
    }
}
close $sdc
set ::clock_tree_built 1
read_sdc $views/wcg_$corner.sdc

# Parasitics
# ASAP7 has one set of extraction rules, so every corner reads the same SPEF.
# An earlier stage has no SPEF and is estimated from placement.
if {[file exists $results/$stem.spef]} {
    read_spef $results/$stem.spef
    file copy -force $results/$stem.spef $views/wcg_$corner.spef
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
}

write_timing_model -library_name wcg_$corner -cell_name wcg $views/wcg_$corner.lib
puts "Views: wcg_$corner.lib"

# Abstract, layout, netlist and constraints at TT only
if {$corner eq "TT"} {
    # Abstract
    # Each occupied layer is covered by the L, not the bounding box, so the
    # notch stays free for the top level's cells and wires.
    write_abstract_lef -bloat_occupied_layers $views/wcg_box.lef
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set width [expr {double([$die dx]) / $dbu}]
    set height [expr {double([$die dy]) / $dbu}]
    set notch_x [expr {2 * $width / 3}]
    set notch_y [expr {$height / 2}]
    set box_rect [format "RECT  0 0 %g %g ;" $width $height]
    set source [open $views/wcg_box.lef]
    set lef [open $views/wcg.lef w]
    set covered 0
    foreach line [split [string trimright [read $source] \n] \n] {
        if {[string trim $line] eq $box_rect} {
            set indent [string range $line 0 [expr {[string first RECT $line] - 1}]]
            puts $lef [format "%sRECT  0 0 %.3f %.3f ;" $indent $notch_x $height]
            puts $lef [format "%sRECT  %.3f 0 %.3f %.3f ;" $indent $notch_x $width $notch_y]
            incr covered
        } else {
            puts $lef $line
        }
    }
    close $source
    close $lef
    file delete $views/wcg_box.lef
    if {!$covered} {
        error "the abstract has no layer covered by the bounding box ($box_rect)"
    }

    # No obstruction may reach into the notch
    set source [open $views/wcg.lef]
    set in_obstruction 0
    foreach line [split [read $source] \n] {
        set words [regexp -all -inline {\S+} $line]
        if {[lindex $words 0] eq "OBS"} {
            set in_obstruction 1
        } elseif {$in_obstruction && [lindex $words 0] eq "END"} {
            set in_obstruction 0
        } elseif {$in_obstruction && [lindex $words 0] eq "RECT"} {
            lassign [lrange $words 1 4] x1 y1 x2 y2
            if {$x2 > $notch_x + 0.001 && $y2 > $notch_y + 0.001} {
                error "obstruction $x1 $y1 $x2 $y2 reaches into the notch"
            }
        }
    }
    close $source
    puts "Views: wcg.lef, $covered layers covered by the L"

    # Layout and netlist
    foreach {from to} {gds wcg.gds v wcg.v def wcg.def} {
        if {[file exists $results/$stem.$from]} {
            file copy -force $results/$stem.$from $views/$to
        }
    }
}
