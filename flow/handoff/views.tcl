# Hand-off timing view of a routed top at one corner
#   env: FLOW_KIT, TOOL_THREADS, HANDOFF_DB, HANDOFF_SPEF, HANDOFF_SDC (without set_driving_cell),
#        HANDOFF_MODE, HANDOFF_CORNER (SS, TT or FF), HANDOFF_MACRO_LIBS, HANDOFF_CELL, HANDOFF_OUT

source $::env(FLOW_KIT)
set_thread_count $::env(TOOL_THREADS)

# One corner a session
# With several corners loaded, every view would take the slow corner's
# clock-to-output and hide hold misses from the chip.
set corner $::env(HANDOFF_CORNER)
foreach library [concat [kit_liberty $corner] $::env(HANDOFF_MACRO_LIBS)] { read_liberty $library }
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)

# Constraints against the built tree
# The test controls are left free, as in the partition's views, so that
# the scan ports keep their arcs.
set ::clock_tree_built 1
set ::sdc_scan_free 1
set ::SIGNOFF_MODE $::env(HANDOFF_MODE)

# The constraints come from copies without set_driving_cell. Should one
# still be reached, through a file that they source, the session stops.
proc set_driving_cell {args} { error "set_driving_cell reached the views' constraints" }
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

set cell $::env(HANDOFF_CELL)
set role [dict get {SS slow TT typical FF fast} $corner]
file mkdir $::env(HANDOFF_OUT)
write_timing_model -library_name ${cell}_$role -cell_name $cell [file join $::env(HANDOFF_OUT) ${cell}_$role.lib]
