# The change on the spares, and the touched nets routed globally

source [file join [file dirname [info script]] .. sic_top setup.tcl]
source [file join [file dirname [info script]] spares.tcl]
set block [ord::get_db_block]
set reports $::env(TOP_REPORTS)
set stage [file rootname [file tail $::env(STAGE_OUTPUT_DB)]]

# Cells and places before the change
set before {}
foreach inst [$block getInsts] {
    lassign [$inst getLocation] x y
    dict set before [$inst getName] [list [[$inst getMaster] getName] $x $y [$inst getPlacementStatus]]
}

global_route -start_incremental
source $::env(ECO_CHANGE)

# Wires of every touched net go; the incremental global route gives them
# new guides.
foreach net [dict values $eco_touched_nets] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
# Congestion markers of earlier routes stay in the database and would be
# reported again as this route's, so they go first.
set old_markers [$block findMarkerCategory "Global route"]
if {$old_markers ne "NULL"} { odb::dbMarkerCategory_destroy $old_markers }
file delete $reports/${stage}_congestion.rpt
global_route -end_incremental -congestion_report_file $reports/${stage}_congestion.rpt
set overflow 0
if {[file exists $reports/${stage}_congestion.rpt]} {
    set channel [open $reports/${stage}_congestion.rpt]
    set overflow [regexp -all {violation type} [read $channel]]
    close $channel
}
# An edge over the global router's adjusted capacity that still has free
# tracks is left to the detailed route of the next stage, which stops on
# any marker; on the layout of the mended RTL the spares' nets left one
# such edge (3 of 3 adjusted tracks, by 1).
if {$overflow} { puts "patch: global route leaves $overflow gcell edges over the adjusted capacity" }

# Nothing but wiring changed
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    lassign [$inst getLocation] x y
    if {![dict exists $before $name]} { flow_fail "cell $name was added" }
    if {[dict get $before $name] ne [list [[$inst getMaster] getName] $x $y [$inst getPlacementStatus]]} {
        flow_fail "cell $name changed"
    }
    dict unset before $name
}
if {[dict size $before]} { flow_fail "cells removed: [dict keys $before]" }

# Spares taken, with the half perimeter of each new net
set channel [open $reports/${stage}.txt w]
puts $channel "spares taken: [llength $eco_spare_log], nets touched: [dict size $eco_touched_nets]"
foreach note $eco_notes { puts $channel $note }
puts $channel [format "%-26s %-24s %-20s %9s %9s %11s" function spare master x_um y_um new_net_um]
set added 0.0
foreach entry $eco_spare_log {
    lassign $entry function spare master x y
    set length 0.0
    set net [$block findNet eco_$function]
    if {$net ne "NULL"} {
        set box [$net getTermBBox]
        set length [ord::dbu_to_microns [expr {[$box dx] + [$box dy]}]]
    }
    set added [expr {$added + $length}]
    puts $channel [format "%-26s %-24s %-20s %9.3f %9.3f %11.1f" $function $spare $master $x $y $length]
}
puts $channel [format "half perimeter of the new nets: %.1f um" $added]
close $channel

# Registers of the RTL on spare flops, for the equivalence job
set channel [open $reports/${stage}_registers.txt w]
foreach entry $eco_registers { puts $channel $entry }
close $channel

write_db $::env(STAGE_OUTPUT_DB)
write_def $::env(STAGE_OUTPUT_DEF)
