# Supply grid of sic_top: rails and straps in the spine, a mesh on M7 to M9
# over the whole die, joined to the partitions' M6 straps

source [file join [file dirname [info script]] setup.tcl]

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Spine rails and straps
# M5 and M6 straps tie the spine's rails to the mesh. At 10.8 um pitches the
# densest spine cells saw twice the drop of 5.4 um.
define_pdn_grid -name top -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.5
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 2.7

# Mesh over the whole die
# The M7 straps stop at the core's edge, since the south edge's pins are on
# M7 in the margin below it; M8 and M9 reach the die's edge.
if {![info exists mesh_m7_offset]} { set mesh_m7_offset 4.32 }
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.512 -pitch 10.8 -offset $mesh_m7_offset
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 2.72 -pitch 8.64 -offset 2.16 -extend_to_boundary
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 2.72 -pitch 8.64 -offset 2.16 -extend_to_boundary

# Connections
# The cut pitches on V6 and V8 keep pdngen's via arrays within the kit's
# spacing rules.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Partitions
# Their supply pins are M6 straps; the mesh's M7 straps cross them.
define_pdn_grid -name columns -voltage_domains CORE -macro -cells sic_column -grid_over_boundary
add_pdn_connect -grid columns -layers {M6 M7} -cut_pitch 0.078

pdngen
check_supplies 0

# South pins
# Where south_pin_span is set, pin placement has packed the south pins two
# tracks apart on M7 within that span. With the mesh drawn they keep their
# order and are spread evenly over the span, clear of the mesh's M7 straps,
# so that each net can run straight north from its pin.
if {[info exists south_pin_span]} {
    set block [ord::get_db_block]
    set layer [[ord::get_db_tech] findLayer M7]
    lassign [[$block findTrackGrid $layer] getGridPatternX 0] origin count track
    set clearance [ord::microns_to_dbu 0.25]
    set centre [expr {[[$block getDieArea] xMax] / 2}]
    set low [expr {$centre - [ord::microns_to_dbu $south_pin_span] / 2}]
    set high [expr {$centre + [ord::microns_to_dbu $south_pin_span] / 2}]

    set blocked {}
    foreach net [$block getNets] {
        if {![$net isSpecial]} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box getTechLayer] ne $layer || [$box xMax] < $low || [$box xMin] > $high} continue
                lappend blocked [list [expr {[$box xMin] - $clearance}] [expr {[$box xMax] + $clearance}]]
            }
        }
    }
    set blocked [lsort -integer -index 0 $blocked]
    set free [expr {$high - $low}]
    set reach $low
    foreach range $blocked {
        lassign $range from to
        set from [expr {max($from, $reach)}]
        set to [expr {min($to, $high)}]
        if {$to > $from} { set free [expr {$free - ($to - $from)}] }
        set reach [expr {max($reach, $to)}]
    }

    set pins {}
    foreach bterm [$block getBTerms] {
        set bpin [lindex [$bterm getBPins] 0]
        set box [lindex [$bpin getBoxes] 0]
        if {[$box yMin] > 0 || [$box getTechLayer] ne $layer} continue
        lappend pins [list [expr {([$box xMin] + [$box xMax]) / 2}] [$bterm getName] [$box getDX] [$box getDY]]
    }
    set pins [lsort -integer -index 0 $pins]
    set step [expr {$free / [llength $pins] / $track * $track}]
    if {$step < 2 * $track} {
        flow_fail [format "south pins: %d pins in %.1f um free of straps" [llength $pins] [ord::dbu_to_microns $free]]
    }

    proc on_track {x origin track} { expr {$origin + ($x - $origin + $track - 1) / $track * $track} }
    set x [on_track $low $origin $track]
    foreach pin $pins {
        foreach range $blocked {
            lassign $range from to
            if {$x >= $from && $x <= $to} { set x [on_track [expr {$to + 1}] $origin $track] }
        }
        if {$x > $high} { flow_fail "south pins: [lindex $pin 1] falls beyond the span" }
        place_pin -pin_name [lindex $pin 1] -layer M7 -location [list [ord::dbu_to_microns $x] 0] \
            -pin_size [list [ord::dbu_to_microns [lindex $pin 2]] [ord::dbu_to_microns [lindex $pin 3]]] \
            -force_to_die_boundary
        set x [expr {$x + $step}]
    }
    puts [format "pdn: %d south pins %.3f um apart, %.1f um of the span free of straps" \
        [llength $pins] [ord::dbu_to_microns $step] [ord::dbu_to_microns $free]]
}

write_db $::env(STAGE_OUTPUT_DB)
write_def $::env(STAGE_OUTPUT_DEF)
