# sic_column global placement
#   env: FLOW_INPUT (scan-swapped database), FLOW_OUTPUT, FLOW_REPORTS

source flow/sic_column/setup.tcl
check_constraints 1

# The cells swell until routes fill 70% of the tracks, since the middle of
# the band, where cbank gathers the read data of all twelve SRAMs, left a
# few gcells over the router's capacity at 100% and at 85%.
set placement_density 0.55
set placement_seed 1
set routing_target 0.7
global_placement -timing_driven -density $placement_density -random_seed $placement_seed \
    -routability_target_rc_metric $routing_target

# Spares beside each unit, fixed before legalization and the clock tree
# The cbank group stands in the middle of the band, where cbank gathers the
# read data of all twelve SRAMs and M5's supply vias already take M2 tracks.
# With its flops in one column and half a micron between spares, its pins put
# M2 and M4 one track over capacity there at global route, so it takes its
# kinds in turn with a micron kept free beside each spare, as the speed
# grade does for every group.
source flow/lib/spares.tcl
set spares {}
foreach {group unit} {stage u_stage apply u_apply update u_update cbank u_cbank} {
    lassign [spare_unit_centre [list $unit.]] x y
    set unit_mixed $spare_mixed
    set unit_gap $spare_gap
    if {$group eq "cbank"} {
        set spare_mixed 1
        set spare_gap [expr {max($spare_gap, 1.0)}]
    }
    dict set spares $group [spare_group $group core_clk $x $y]
    set spare_mixed $unit_mixed
    set spare_gap $unit_gap
}
global_connect
spare_report [file join $::env(FLOW_REPORTS) spares.txt] $spares
estimate_parasitics -placement

check_macros $sram_orientations
check_supplies 0
report_design_area

write_db $::env(FLOW_OUTPUT).odb
write_def $::env(FLOW_OUTPUT).def
