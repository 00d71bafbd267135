# dl_out pins to the revision's pin order, and their nets routed globally

source [file join [file dirname [info script]] .. sic_top setup.tcl]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set reports $::env(TOP_REPORTS)

# Pin order
set rows {}
set channel [open $::env(ECO_PIN_FILE)]
foreach line [split [read $channel] \n] {
    set line [string trim $line]
    if {$line eq "" || [string match #* $line] || [string match bit,* $line]} continue
    lappend rows [split $line ,]
}
close $channel
if {[llength $rows] != 256} { flow_fail "$::env(ECO_PIN_FILE) holds [llength $rows] pins, expected 256" }

# Track rows of each pin layer
proc on_track {layer y} {
    global block tracks
    if {![info exists tracks($layer)]} {
        foreach track [[$block findTrackGrid $layer] getGridY] { set tracks($layer,$track) 1 }
        set tracks($layer) 1
    }
    info exists tracks($layer,$y)
}

set die [$block getDieArea]
set base_order [lsort -integer -index 1 [lmap row $rows {
    set box [lindex [[lindex [[$block findBTerm "dl_out\[[lindex $row 0]\]"] getBPins] 0] getBoxes] 0]
    list [lindex $row 0] [expr {[$box yMin] + [$box yMax]}]
}]]

global_route -start_incremental

# Move
# Each pin keeps its layer, shape and status, and stands where the file puts
# its centre, on the east edge and on a track of its layer.
set lines {}
foreach row $rows {
    lassign $row bit edge layer_name order x y width height
    set name "dl_out\[$bit\]"
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { flow_fail "no port $name" }
    if {$edge ne "east"} { flow_fail "$name: edge $edge, the bus leaves on the east edge" }
    set bpins [$bterm getBPins]
    if {[llength $bpins] != 1 || [llength [[lindex $bpins 0] getBoxes]] != 1} { flow_fail "$name has more than one shape" }
    set bpin [lindex $bpins 0]
    set box [lindex [$bpin getBoxes] 0]
    set layer [$box getTechLayer]
    if {[$layer getName] ne $layer_name} { flow_fail "$name is on [$layer getName], the file says $layer_name" }
    if {[$box getDX] != [ord::microns_to_dbu $width] || [$box getDY] != [ord::microns_to_dbu $height]} {
        flow_fail "$name: shape [$box getDX] x [$box getDY] differs from the file's $width x $height um"
    }
    set centre_x [expr {round($x * 2000)}]
    set centre_y [expr {round($y * 2000)}]
    set x_low [expr {($centre_x - [$box getDX]) / 2}]
    set y_low [expr {($centre_y - [$box getDY]) / 2}]
    set x_high [expr {$x_low + [$box getDX]}]
    set y_high [expr {$y_low + [$box getDY]}]
    if {$x_high != [$die xMax]} { flow_fail "$name does not reach the east edge" }
    if {![on_track $layer [expr {$centre_y / 2}]]} { flow_fail "$name at y $y um is off the $layer_name tracks" }
    set old_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set status [$bpin getPlacementStatus]
    odb::dbBPin_destroy $bpin
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer $x_low $y_low $x_high $y_high
    $bpin setPlacementStatus $status
    lappend lines [format "%-12s %s  %9.3f -> %9.3f um  order %3d" $name $layer_name \
        [ord::dbu_to_microns $old_y] [ord::dbu_to_microns [expr {$centre_y / 2}]] $order]
}

# Order along the edge, as in the base and as in the file
set new_order [lsort -integer -index 1 [lmap row $rows {
    set box [lindex [[lindex [[$block findBTerm "dl_out\[[lindex $row 0]\]"] getBPins] 0] getBoxes] 0]
    list [lindex $row 0] [expr {[$box yMin] + [$box yMax]}]
}]]
if {[lmap pin $new_order { lindex $pin 0 }] ne [lmap pin $base_order { lindex $pin 0 }]} {
    flow_fail "the new pin order along the edge differs from the base"
}
foreach pin $new_order row [lsort -integer -index 3 $rows] {
    if {[lindex $pin 0] ne [lindex $row 0]} { flow_fail "order column of bit [lindex $row 0] does not match its place" }
}

# Spacing to every other pin on the same layer
set shapes {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend shapes [list [[$box getTechLayer] getName] [$box yMin] [$box yMax] [$box xMin] [$box xMax] [$bterm getName]]
        }
    }
}
foreach layer_name [lsort -unique [lmap row $rows { lindex $row 2 }]] {
    set spacing [[$tech findLayer $layer_name] getSpacing]
    set on_layer [lsort -integer -index 1 [lmap shape $shapes { expr {[lindex $shape 0] eq $layer_name ? $shape : [continue]} }]]
    for {set i 0} {$i < [llength $on_layer]} {incr i} {
        lassign [lindex $on_layer $i] - y_low y_high x_low x_high name
        for {set j [expr {$i + 1}]} {$j < [llength $on_layer]} {incr j} {
            lassign [lindex $on_layer $j] - other_low other_high other_x_low other_x_high other
            if {$other_low >= $y_high + $spacing} break
            if {$other_x_low >= $x_high + $spacing || $x_low >= $other_x_high + $spacing} continue
            if {[string match dl_out* $name] || [string match dl_out* $other]} {
                flow_fail "$name and $other on $layer_name are closer than $spacing"
            }
        }
    }
}

# Wires of the moved nets
# Their routes end at the old pins: the wires go, and the incremental global
# route gives them new guides to the new pins.
set nets {}
foreach row $rows {
    set net [[$block findBTerm "dl_out\[[lindex $row 0]\]"] getNet]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    lappend nets [$net getName]
}
file delete $reports/9_1_pins_congestion.rpt
global_route -end_incremental -congestion_report_file $reports/9_1_pins_congestion.rpt
set overflow 0
if {[file exists $reports/9_1_pins_congestion.rpt]} {
    set channel [open $reports/9_1_pins_congestion.rpt]
    set overflow [regexp -all {violation type} [read $channel]]
    close $channel
}
if {$overflow} { flow_fail "global route leaves $overflow congested gcell edges" }

set channel [open $reports/9_1_pins.txt w]
puts $channel "dl_out pins moved: [llength $lines], nets rerouted: [llength $nets]"
puts $channel [join [lsort -dictionary $lines] \n]
close $channel

write_db $::env(STAGE_OUTPUT_DB)
write_def $::env(STAGE_OUTPUT_DEF)
