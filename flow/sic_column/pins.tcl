# sic_column pins: every signal on the south edge, which faces the spine
#
# West to east the spine carries the receive and cancelled tones to and
# from the west end and the basis tones from the east end, so the receive
# and cancelled buses sit west of the clock and the basis bus east of it.
# core_clk is at the centre. Buses keep their bit order.

proc bus_ports {pattern} {
    set ports [lsort -dictionary [lmap bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        if {![string match $pattern $name] || [$bterm getSigType] ne "SIGNAL"} continue
        set name
    }]]
    if {![llength $ports]} { flow_fail "no port matches $pattern" }
    return $ports
}

proc spread_pins {groups x_low x_high layer} {
    set count [llength [concat {*}$groups]]
    set gap 2.0
    set step [expr {($x_high - $x_low - $gap * ([llength $groups] - 1)) / ($count - 1)}]
    set x $x_low
    foreach group $groups {
        foreach port $group {
            set track [expr {0.012 + round(($x - 0.012) / 0.048) * 0.048}]
            place_pin -pin_name $port -layer $layer -location [list [format %.3f $track] 0] -force_to_die_boundary
            set x [expr {$x + $step}]
        }
        set x [expr {$x + $gap}]
    }
}

set west_groups [list \
    [concat [bus_ports rx_data*] [bus_ports rx_tone*] [bus_ports rx_half] [bus_ports rx_sos] [bus_ports rx_valid]] \
    [concat [bus_ports cx_valid] [bus_ports cx_sos] [bus_ports cx_data*]] \
    [concat [bus_ports st_*] [bus_ports rst_n]]]
set east_groups [list \
    [concat [bus_ports scan_en] [bus_ports test_mode] [bus_ports scan_in*] [bus_ports scan_out*]] \
    [concat [bus_ports cfg_*]] \
    [concat [bus_ports bs_valid] [bus_ports bs_sos] [bus_ports bs_half] [bus_ports bs_tone*] [bus_ports bs_data*]]]

set centre [expr {$width / 2}]
spread_pins $west_groups $pin_edge_margin [expr {$centre - 2.0}] $pin_layer
place_pin -pin_name core_clk -layer $pin_layer -location [list [format %.3f [expr {0.012 + round(($centre - 0.012) / 0.048) * 0.048}]] 0] -force_to_die_boundary
spread_pins $east_groups [expr {$centre + 2.0}] [expr {$width - $pin_edge_margin}] $pin_layer

# Every signal port placed
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} continue
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { flow_fail "port [$bterm getName] left unplaced" }
}
