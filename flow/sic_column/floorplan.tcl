# sic_column floorplan: outline, SRAM row, pins, taps and power grid
#   env: FLOW_INPUT (synthesized netlist), FLOW_OUTPUT (database stem), FLOW_REPORTS

source flow/sic_column/setup.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(FLOW_REPORTS)
file mkdir $reports

# Measured area
# Standard cells are counted as they will be after the scan swap, plus an
# allowance for the taps, buffers and resizing that placement adds.
set utilization 0.52
set growth_allowance 0.07
set cell_area 0.0
set swap_growth 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^([A-Za-z0-9]+)(_ASAP7_75t_\w+)$} [$master getName] -> base flavour] && [dict exists $kit(scan_twin) $base]} {
        set twin [[ord::get_db] findMaster [dict get $kit(scan_twin) $base]$flavour]
        set swap_growth [expr {$swap_growth + double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu - $area}]
    }
}
set placed_cells [expr {($cell_area + $swap_growth) * (1 + $growth_allowance)}]
set core_area [expr {($placed_cells + $macro_area) / $utilization}]

# Outline at 1.6:1, long edge on the spine
# Height steps of 2.16 um keep rows (0.27) and the SRAM pins' M4 tracks
# (0.048) in step at the flush north edge.
set aspect_ratio 1.6
set outline_step_x 0.432
set outline_step_y 2.16
set height [expr {ceil(sqrt($core_area / $aspect_ratio) / $outline_step_y) * $outline_step_y}]
set width [expr {ceil($core_area / $height / $outline_step_x) * $outline_step_x}]
initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height] -site $kit(site)
source $kit(tracks_script)
column_routing_layers

set outline [open [file join $reports outline.txt] w]
puts $outline [format "standard cells        %10.1f um2" $cell_area]
puts $outline [format "scan swap growth      %10.1f um2" $swap_growth]
puts $outline [format "growth allowance      %10.1f %%" [expr {100 * $growth_allowance}]]
puts $outline [format "placed cells, planned %10.1f um2" $placed_cells]
puts $outline [format "macros                %10.1f um2" $macro_area]
puts $outline [format "core at %.0f%%          %10.1f um2" [expr {100 * $utilization}] $core_area]
puts $outline [format "outline               %10.3f x %.3f um" $width $height]
close $outline

# SRAM row
# One row along the north edge, flush with it. Pairs stand MY then R0 so
# that their pin edges face a shared channel; the backs of neighbouring
# pairs touch. Instances are taken in name order.
set sram_master fakeram_256x128
set srams [lsort -dictionary [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    $inst getName
}]]
if {[llength $srams] % 2} { flow_fail "odd number of SRAMs: [llength $srams]" }
set sram [[ord::get_db] findMaster $sram_master]
set sram_width [expr {double([$sram getWidth]) / $dbu}]
set sram_height [expr {double([$sram getHeight]) / $dbu}]

# SRAM pairs beside the logic band
# None by default. A derivative names a procedure that takes SRAMs out of
# the row: given the SRAMs, the outline and the SRAM size, it returns a
# list of pairs, each as the two SRAMs' name, x, y (um) and orientation,
# the first of an upright pair standing MY and the second R0.
if {![info exists sram_band_arrangement]} { set sram_band_arrangement {} }
set band_pairs {}
if {$sram_band_arrangement ne ""} {
    set band_pairs [{*}$sram_band_arrangement $srams $width $height $sram_width $sram_height]
}
set band_srams {}
foreach pair $band_pairs {
    foreach {name x y orient} $pair { lappend band_srams $name }
}
set srams [lmap name $srams { if {$name in $band_srams} continue; set name }]
set pairs [expr {[llength $srams] / 2}]
set channel [expr {($width - 2 * $pairs * $sram_width) / $pairs}]
if {$channel < 2.0} { flow_fail "SRAM channels of [format %.2f $channel] um" }
set sram_y [expr {$height - $sram_height}]
for {set pair 0} {$pair < $pairs} {incr pair} {
    set x [expr {$pair * (2 * $sram_width + $channel)}]
    place_macro -macro_name [lindex $srams [expr {2 * $pair}]] -location [list [format %.3f $x] $sram_y] -orientation MY -exact
    set x [expr {$x + $sram_width + $channel}]
    place_macro -macro_name [lindex $srams [expr {2 * $pair + 1}]] -location [list [format %.3f $x] $sram_y] -orientation R0 -exact
}
foreach pair $band_pairs {
    foreach {name x y orient} $pair {
        place_macro -macro_name $name -location [list [format %.3f $x] [format %.3f $y]] -orientation $orient -exact
    }
}
foreach name [concat $srams $band_srams] { [$block findInst $name] setPlacementStatus FIRM }
check_macros $sram_orientations

# Rows, taps and halos
# The halo across each channel is wider than half of it, so tapcell leaves
# the channels no rows: rows under 14 um beside a macro would get no taps.
set sram_halo_south 2.16
set tap_distance 25
set halo_x [expr {$channel / 2 + 0.1}]
tapcell -tapcell_master $kit(tap) -endcap_master $kit(tap) -distance $tap_distance \
    -halo_width_x $halo_x -halo_width_y $sram_halo_south -row_min_width 14

# Row pieces for the SRAM clock drivers
# The SRAM clock pins are 0.4 um under the north edge, 84 um above the
# logic band. One row at their height is put back across each channel, with
# a tap of its own, for the two drivers that cts.tcl places beside the pins.
# A piece keeps 2.1 um off the SRAMs, outside the SRAM grid's halo, so that
# its rails meet the channel's M5 straps.
set driver_clearance 2.1
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set clock_pin_y [expr {round($sram_y * $dbu) + [[[$sram findMTerm clk] getBBox] yMin]}]
set driver_row [expr {$clock_pin_y / $row_height}]
set driver_y [expr {$driver_row * $row_height}]
set driver_orient [expr {$driver_row % 2 ? "MX" : "R0"}]
set tap [[ord::get_db] findMaster $kit(tap)]
set driver_pieces {}
for {set pair 0} {$pair < $pairs} {incr pair} {
    set left [[[$block findInst [lindex $srams [expr {2 * $pair}]]] getBBox] xMax]
    set right [[[$block findInst [lindex $srams [expr {2 * $pair + 1}]]] getBBox] xMin]
    set start [expr {int(ceil(($left + $driver_clearance * $dbu) / $site_width)) * $site_width}]
    set end [expr {int(floor(($right - $driver_clearance * $dbu) / $site_width)) * $site_width}]
    set sites [expr {($end - $start) / $site_width}]
    odb::dbRow_create $block SRAM_CLOCK_ROW_$pair $site $start $driver_y $driver_orient HORIZONTAL $sites $site_width
    set tap_x [expr {$start + $sites / 2 * $site_width}]
    set inst [odb::dbInst_create $block $tap SRAM_CLOCK_TAP_$pair]
    $inst setOrient $driver_orient
    $inst setLocation $tap_x $driver_y
    $inst setPlacementStatus FIRM
    lappend driver_pieces $start $tap_x
    lappend driver_pieces [expr {$tap_x + [$tap getWidth]}] $end
}

# An upright pair beside the band gets a piece at its own clock pins'
# height in its channel, as a pair of the row does. Rotated pairs get none.
set band_driver_rows {}
set band_pair_index $pairs
foreach pair $band_pairs {
    lassign $pair left_name left_x left_y left_orient right_name right_x right_y right_orient
    if {$left_orient ne "MY" || $right_orient ne "R0"} continue
    set left_box [[$block findInst $left_name] getBBox]
    set right_box [[$block findInst $right_name] getBBox]
    set pin_y [expr {[$left_box yMin] + [[[$sram findMTerm clk] getBBox] yMin]}]
    set row_y [expr {$pin_y / $row_height * $row_height}]
    set orient [expr {($pin_y / $row_height) % 2 ? "MX" : "R0"}]
    set start [expr {int(ceil(([$left_box xMax] + $driver_clearance * $dbu) / $site_width)) * $site_width}]
    set end [expr {int(floor(([$right_box xMin] - $driver_clearance * $dbu) / $site_width)) * $site_width}]
    set sites [expr {($end - $start) / $site_width}]
    odb::dbRow_create $block SRAM_CLOCK_ROW_$band_pair_index $site $start $row_y $orient HORIZONTAL $sites $site_width
    set tap_x [expr {$start + $sites / 2 * $site_width}]
    set inst [odb::dbInst_create $block $tap SRAM_CLOCK_TAP_$band_pair_index]
    $inst setOrient $orient
    $inst setLocation $tap_x $row_y
    $inst setPlacementStatus FIRM
    lappend band_driver_rows $row_y [list $start $tap_x [expr {$tap_x + [$tap getWidth]}] $end]
    incr band_pair_index
}

# Placement blockages
# Each SRAM is blocked with its south halo, and half of each channel beside
# it up to the driver row. The pieces of that row beside the taps get
# blockages of their own, which cts.tcl removes before it places the
# drivers: until then the placer must leave them free.
set driver_bottom [expr {double($driver_y) / $dbu}]
set driver_top [expr {double($driver_y + $row_height) / $dbu}]
foreach name $srams {
    set box [[$block findInst $name] getBBox]
    set south [expr {double([$box yMin]) / $dbu - $sram_halo_south}]
    create_blockage -region [list [expr {double([$box xMin]) / $dbu}] $south [expr {double([$box xMax]) / $dbu}] $height]
    create_blockage -region [list \
        [expr {max(0.0, double([$box xMin]) / $dbu - $halo_x)}] $south \
        [expr {min($width, double([$box xMax]) / $dbu + $halo_x)}] $driver_bottom]
}
foreach {start end} $driver_pieces {
    create_blockage -region [list [expr {double($start) / $dbu}] $driver_bottom [expr {double($end) / $dbu}] $driver_top]
}

# Pairs beside the band: each SRAM with its halo above and below, rotated
# ones all round, and the channel of the pair; an upright pair's channel is
# open only at its driver row.
set band_halo $sram_halo_south
foreach pair $band_pairs {
    lassign $pair left_name left_x left_y left_orient right_name right_x right_y right_orient
    set upright [expr {$left_orient eq "MY" && $right_orient eq "R0"}]
    set side_halo [expr {$upright ? 0.0 : $band_halo}]
    set boxes [lmap name [list $left_name $right_name] { [$block findInst $name] getBBox }]
    foreach box $boxes {
        create_blockage -region [list [expr {max(0.0, double([$box xMin]) / $dbu - $side_halo)}] \
            [expr {max(0.0, double([$box yMin]) / $dbu - $band_halo)}] [expr {min($width, double([$box xMax]) / $dbu + $side_halo)}] \
            [expr {min($height, double([$box yMax]) / $dbu + $band_halo)}]]
    }
    lassign $boxes left_box right_box
    set x_low [expr {double(min([$left_box xMax], [$right_box xMax])) / $dbu}]
    set x_high [expr {double(max([$left_box xMin], [$right_box xMin])) / $dbu}]
    set y_low [expr {double(min([$left_box yMax], [$right_box yMax])) / $dbu}]
    set y_high [expr {double(max([$left_box yMin], [$right_box yMin])) / $dbu}]
    if {!$upright} {
        set x_low [expr {max(0.0, double(min([$left_box xMin], [$right_box xMin])) / $dbu - $band_halo)}]
        set x_high [expr {min($width, double(max([$left_box xMax], [$right_box xMax])) / $dbu + $band_halo)}]
        create_blockage -region [list $x_low $y_low $x_high $y_high]

        # The channel of a rotated pair is too tall for the halo, so it
        # keeps its rows; their taps go, since no cell may stand there.
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] ne $kit(tap)} continue
            set box [$inst getBBox]
            if {[$box xMin] >= $x_low * $dbu && [$box xMax] <= $x_high * $dbu && [$box yMin] >= $y_low * $dbu && [$box yMax] <= $y_high * $dbu} {
                odb::dbInst_destroy $inst
            }
        }
        continue
    }
    set bottom [expr {double([$left_box yMin]) / $dbu - $band_halo}]
    set top [expr {double([$left_box yMax]) / $dbu + $band_halo}]
    lassign [lrange $band_driver_rows 0 1] row_y pieces
    set band_driver_rows [lrange $band_driver_rows 2 end]
    set row_bottom [expr {double($row_y) / $dbu}]
    set row_top [expr {double($row_y + $row_height) / $dbu}]
    create_blockage -region [list $x_low $bottom $x_high $row_bottom]
    create_blockage -region [list $x_low $row_top $x_high $top]
    foreach {start end} $pieces {
        create_blockage -region [list [expr {double($start) / $dbu}] $row_bottom [expr {double($end) / $dbu}] $row_top]
    }
}

# Power grid
# The grid goes in before the pins, so that the pins take M5 tracks beside
# the straps; the other way round, pdngen drops the straps that meet a pin.
source flow/sic_column/pdn.tcl
check_supplies 0

# Pins on the spine edge
set pin_layer M5
set pin_edge_margin 3.0
source flow/sic_column/pins.tcl

write_db $::env(FLOW_OUTPUT).odb
write_def $::env(FLOW_OUTPUT).def
