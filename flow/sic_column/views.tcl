# sic_column views for the top: abstract and one timing view a corner
#   env: FLOW_INPUT (routed database, its SPEF beside it), FLOW_CORNER (SS, TT or FF), FLOW_VIEWS,
#        FLOW_WIRES (placement for a placed database)
#
# Each corner is written in a session of its own: with several corners
# loaded, the fast view takes the slow clock-to-output. The constraints are
# read without their input drivers, since a view counts the driver of the
# clock port into every arc.

set ::sdc_no_drivers 1
source flow/sic_column/setup.tcl
set views $::env(FLOW_VIEWS)
file mkdir $views

# Extracted wires, then the constraints against the built tree
# Views of the placed database (FLOW_WIRES = placement) serve only the
# top's checks before routing: their wires are estimated and their clock
# is ideal.
if {[info exists ::env(FLOW_WIRES)] && $::env(FLOW_WIRES) eq "placement"} {
    read_sdc constraints/sic_column.sdc
    estimate_parasitics -placement
} else {
    read_spef [file rootname $::env(FLOW_INPUT)].spef
    set ::clock_tree_built 1
    read_sdc constraints/sic_column.sdc
    set_propagated_clock [all_clocks]
}

set role [dict get {SS slow FF fast TT typical} $corner]
write_timing_model -library_name sic_column_$role -cell_name sic_column [file join $views sic_column_$role.lib]

# Abstract
# Pins on the south edge, the M6 supply straps as pins, and every layer up
# to M6 blocked over the die.
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers [file join $views sic_column.lef]
}
