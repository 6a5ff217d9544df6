# Constraints of one mode for the hand-off, written out flat
#
# Run through the flow's environment with WCG_VIEW_MODE set to func or
# shift. The port budgets count from the registers' mean clock arrival, which
# the committed constraints compute from the layout with the sign-off
# command's helpers, so the hand-off copy is written by write_sdc after they
# have run, at TT. The views target checks that it reads no other file.

set mode $::env(WCG_VIEW_MODE)
set views $::env(WCG_VIEWS)
set results $::env(RESULTS_DIR)
file mkdir $views

foreach library [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
    read_liberty $library
}
set stem [expr {[info exists ::env(WCG_VIEW_SOURCE)] ? $::env(WCG_VIEW_SOURCE) : "6_final"}]
read_db $results/$stem.odb
set ::clock_tree_built 1
read_sdc $::env(WCG_ROOT)/constraints/$mode.sdc
read_spef $results/$stem.spef

write_sdc -no_timestamp -digits 3 $views/wcg_$mode.sdc
puts "Views: wcg_$mode.sdc"
