# sic_column views for the top: abstract and one timing view a corner
#   env: FLOW_INPUT (placed database), FLOW_CORNER (SS or FF), FLOW_VIEWS
#
# Each corner is written in a session of its own: with several corners
# loaded, the fast view takes the slow clock-to-output. Before the clock
# tree the views have ideal clocks, so their arcs are estimates.

set ::sdc_no_drivers 1
source flow/sic_column/setup.tcl
set views $::env(FLOW_VIEWS)
file mkdir $views
estimate_parasitics -placement

set role [dict get {SS slow FF fast TT typical} $corner]
write_timing_model -library_name sic_column_$role -cell_name sic_column [file join $views sic_column_$role.lib]
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers [file join $views sic_column.lef]
}
