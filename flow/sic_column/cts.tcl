# sic_column clock tree, repair against the built tree, detailed placement
#   env: FLOW_INPUT (placed database), FLOW_OUTPUT, FLOW_REPORTS, FLOW_CORNERS (SS FF), FLOW_CHAINS

source flow/sic_column/setup.tcl
set block [ord::get_db_block]
set reports $::env(FLOW_REPORTS)

# SRAM clock gates off the register tree
# Each SRAM clock pin is driven by its own clock gate. The tree builder
# would hang the gates on the register tree and the SRAMs behind them would
# arrive late at the far end of the partition, so the gates' clock pins
# are taken off here and get a branch of their own below.
set sram_clock_pins {}
set sram_gates {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    set gate ""
    foreach iterm [[$pin getNet] getITerms] {
        if {[$iterm isOutputSignal]} { set gate [$iterm getInst] }
    }
    if {$gate eq "" || ![string match $kit(clock_gate) [[$gate getMaster] getName]]} {
        flow_fail "the clock pin of [$inst getName] is not driven by a clock gate"
    }
    lappend sram_clock_pins $pin
    lappend sram_gates $gate
    [$gate findITerm CLK] disconnect
}

# Register tree
# Skew is bounded, or the tree builder spends it on timing. The 416 clock
# gates are balanced with the free branches by the same limit.
set tree_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set tree_root BUFx16f_ASAP7_75t_L
set max_skew 30
clock_tree_synthesis -max_skew $max_skew -buf_list $tree_buffers -root_buf $tree_root

# SRAM branch
# From the clock pin straight up to the SRAM row: a root beside the pin, a
# trunk at the top of the logic band, a leaf below each channel for each
# SRAM, and the SRAM's clock gate beside its clock pin, in the row piece
# that the floorplan left at the top of the channel. A leaf drives 87 um of
# wire up the channel into the gate's 2.4 fF, not into the 25 fF of the
# SRAM pin, and the gate drives the pin over 2 um, which keeps the SRAM
# clock slew under 60 ps. The leaf nets are kept to M4 and M5, since M3 has
# twice M5's resistance.
# The branch is built of SLVT cells, to stay ahead of the register tree's
# six or seven levels. The gate is resized to ICGx5, whose clock input
# takes no more than the ICGx1 that synthesis chose but whose output drives
# the pin with an edge of about 40 ps at the typical corner; the DC sizes
# drive harder but load the leaf with 6.4 fF.
proc sram_clock_buffer {name master input x y} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_buffer]
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $net
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus PLACED
    return $net
}

set sram_root_buffer BUFx16f_ASAP7_75t_SL
set sram_trunk_buffer BUFx24_ASAP7_75t_SL
set sram_leaf_buffer BUFx6f_ASAP7_75t_SL
set sram_gate_master ICGx5_ASAP7_75t_SL
set clock_pin [[$block findBTerm core_clk] getBBox]
set centre [ord::dbu_to_microns [expr {([$clock_pin xMin] + [$clock_pin xMax]) / 2}]]
set sram_bottom [ord::dbu_to_microns [tcl::mathfunc::max {*}[lmap pin $sram_clock_pins { [[$pin getInst] getBBox] yMin }]]]
set band_top [expr {$sram_bottom - 2.16 - 1.0}]

# Driver rows, opened
# Their blockages kept the placer out until now.
set driver_rows {}
foreach row [$block getRows] {
    if {![string match SRAM_CLOCK_ROW_* [$row getName]]} continue
    set box [$row getBBox]
    lappend driver_rows $row
    foreach blockage [$block getBlockages] {
        set area [$blockage getBBox]
        if {[$area xMin] >= [$box xMin] && [$area xMax] <= [$box xMax] && [$area yMin] >= [$box yMin] && [$area yMax] <= [$box yMax]} {
            odb::dbBlockage_destroy $blockage
        }
    }
}
if {[llength $driver_rows] != [llength $sram_clock_pins] / 2} {
    flow_fail "[llength $driver_rows] SRAM clock driver rows for [llength $sram_clock_pins] SRAMs"
}

set root [sram_clock_buffer sram_clock_root $sram_root_buffer [[$block findBTerm core_clk] getNet] $centre 0.5]
set trunk [sram_clock_buffer sram_clock_trunk $sram_trunk_buffer $root $centre $band_top]
# The trunk runs 115 um each way along the band top. Held to M5 and M6, it
# leaves M4, which has 1.7 times M6's resistance, and the far SRAMs were
# clocked 10 ps earlier on the global routes.
hold_net_layers M5-M6 [get_nets [$trunk getName]]
set gate_master [[ord::get_db] findMaster $sram_gate_master]
set driver_width [$gate_master getWidth]
set leaf 0
foreach pin $sram_clock_pins gate $sram_gates {
    set box [[$pin getInst] getBBox]
    set facing_east [expr {[[$pin getInst] getOrient] eq "MY"}]
    set pin_edge [expr {$facing_east ? [$box xMax] : [$box xMin]}]
    set net [sram_clock_buffer sram_clock_leaf[incr leaf] $sram_leaf_buffer $trunk [ord::dbu_to_microns $pin_edge] $band_top]
    hold_net_layers M4-M5 [get_nets [$net getName]]

    # Gate at the end of the row piece next to the pin
    set row ""
    foreach candidate $driver_rows {
        set piece [$candidate getBBox]
        set gap [expr {$facing_east ? [$piece xMin] - $pin_edge : $pin_edge - [$piece xMax]}]
        set pin_y [[$pin getBBox] yMin]
        set level [expr {$pin_y >= [$piece yMin] && $pin_y < [$piece yMax]}]
        if {$gap > 0 && $gap < [ord::microns_to_dbu 3.0] && $level} { set row $candidate }
    }
    if {$row eq ""} { flow_fail "no driver row beside [[$pin getInst] getName]" }
    set piece [$row getBBox]
    set x [expr {$facing_east ? [$piece xMin] : [$piece xMax] - $driver_width}]
    $gate swapMaster $gate_master
    $gate setOrient [$row getOrient]
    $gate setLocation $x [$piece yMin]
    $gate setPlacementStatus FIRM
    [$gate findITerm CLK] connect $net
    [[$gate findITerm GCLK] getNet] setSigType CLOCK
}
detailed_placement
check_placement -verbose

# Constraints again, against the built tree
# Port delays count from the registers' mean clock arrival, which exists
# only once the tree is built. The wires are estimated first: read before
# them, the mean came some 16 ps early at the fast corner against clock
# pins timed with wires, which made every input port look that much worse
# for hold.
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc constraints/sic_column.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Scan chains in clock order
# Chains were stitched by place, so a hop often went from an early leaf to
# a late one and needed hold buffers. They are stitched again, leaf by
# leaf, so that each flop is clocked no later than the tolerance below
# after the flop that feeds it. Leaves are split into a west and an east
# chain by their centre. The shift clock of 100 MHz leaves the longer
# hops between leaves ample setup time.
source flow/lib/scan.tcl
set scan_tolerance 4.0
set arrivals {}
set flops [scan_flops {}]
foreach inst $flops {
    dict set arrivals [$inst getName] [get_property [sta::db_to_sta_pin [$inst findITerm CLK]] arrival_min_rise]
}
set leaves [scan_clock_leaves $flops]
set by_x {}
dict for {leaf members} $leaves {
    set sum 0
    foreach inst $members { incr sum [lindex [inst_centre $inst] 0] }
    lappend by_x [list [expr {$sum / [llength $members]}] $leaf]
}
set west {}
set east {}
set west_count 0
foreach entry [lsort -integer -index 0 [lsort -index 1 $by_x]] {
    set leaf [lindex $entry 1]
    if {$west_count < [llength $flops] / 2} {
        dict set west $leaf [dict get $leaves $leaf]
        incr west_count [llength [dict get $leaves $leaf]]
    } else {
        dict set east $leaf [dict get $leaves $leaf]
    }
}
set scan_pin [[$block findBTerm scan_in\[0\]] getBBox]
set start_x [expr {([$scan_pin xMin] + [$scan_pin xMax]) / 2}]
set start_y [expr {([$scan_pin yMin] + [$scan_pin yMax]) / 2}]
set chains [open $::env(FLOW_CHAINS) w]
set removed 0
foreach chain {0 1} members [list $west $east] {
    set order [scan_leaf_order $members $arrivals $scan_tolerance $start_x $start_y]
    set names [scan_restitch $order scan_in\[$chain\] scan_out\[$chain\]]
    incr removed $::scan_buffers_removed
    puts $chains "chain $chain scan_in\[$chain\] scan_out\[$chain\] [llength $names]"
    foreach name $names { puts $chains "  $name" }
}
close $chains
puts "scan chains in clock order: [dict size $west] and [dict size $east] leaves, $removed buffers removed"
estimate_parasitics -placement

# Tree as built
report_clock_skew > [file join $reports cts_skew.txt]
report_clock_latency > [file join $reports cts_latency.txt]
report_sram_clock $corners [file join $reports cts_sram_arrival.txt]

# Buffers of the repairs before the tree
# They were sized for ideal clocks. Setup repair below took out more or
# fewer of them by the path it met first, and the fanout trees of
# u_cbank.port_sweep alone changed by some 90 buffers from one build to the
# next, so they are removed here and built again against the tree. The list
# must not be empty, since remove_buffers without names strips every
# buffer, the clock tree too.
set placed_buffers {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^(rebuffer|split|load_slew|max_length|max_cap|wire|fanout)[0-9]+$} $name]
        && [string match BUF* [[$inst getMaster] getName]]} {
        lappend placed_buffers $name
    }
}
if {[llength $placed_buffers]} { remove_buffers {*}$placed_buffers }
puts "placement repair buffers removed: [llength $placed_buffers]"

# Inverter pairs of the repairs before the tree
# Setup repair also strings inverters in pairs, which remove_buffers does
# not take. Where a setting asks for it, each repair inverter whose loads
# are all repair inverters is taken out with them, and their loads go back
# on its input net, which keeps every polarity. Rounds repeat until no such
# inverter is left.
if {![info exists cts_remove_inverter_pairs]} { set cts_remove_inverter_pairs 0 }
if {$cts_remove_inverter_pairs} {
    set repair_name {^(rebuffer|split)[0-9]+$}
    set removed_inverters 0
    while 1 {
        set taken {}
        set groups {}
        foreach first [$block getInsts] {
            if {![regexp $repair_name [$first getName]] || ![string match INV* [[$first getMaster] getName]]} continue
            if {[dict exists $taken [$first getName]]} continue
            set middle [[$first findITerm Y] getNet]
            if {$middle eq "NULL" || [llength [$middle getBTerms]]} continue
            set seconds {}
            set plain 1
            foreach iterm [$middle getITerms] {
                if {![$iterm isInputSignal]} continue
                set second [$iterm getInst]
                if {![regexp $repair_name [$second getName]] || ![string match INV* [[$second getMaster] getName]]
                    || [dict exists $taken [$second getName]]} {
                    set plain 0
                    break
                }
                set output [[$second findITerm Y] getNet]
                if {$output eq "NULL" || [llength [$output getBTerms]]} {
                    set plain 0
                    break
                }
                lappend seconds $second
            }
            if {!$plain || ![llength $seconds]} continue
            foreach inst [concat [list $first] $seconds] { dict set taken [$inst getName] 1 }
            lappend groups [concat [list $first] $seconds]
        }
        if {![llength $groups]} break
        foreach group $groups {
            set first [lindex $group 0]
            set input [[$first findITerm A] getNet]
            set middle [[$first findITerm Y] getNet]
            foreach second [lrange $group 1 end] {
                set output [[$second findITerm Y] getNet]
                foreach iterm [$output getITerms] {
                    if {[$iterm getInst] eq $second} continue
                    $iterm disconnect
                    $iterm connect $input
                }
                odb::dbInst_destroy $second
                odb::dbNet_destroy $output
            }
            odb::dbInst_destroy $first
            odb::dbNet_destroy $middle
            incr removed_inverters [llength $group]
        }
    }
    puts "placement repair inverters removed in pairs: $removed_inverters"
}
estimate_parasitics -placement

# Repair
# Setup only: on placement estimates the SRAM branch's long channel runs read
# some 60 ps slower than once routed, which would pad thousands of SRAM
# inputs for hold. Hold is repaired on the global routes. Setup repair
# still pads the worst hold misses (input ports with their minimum delay of
# 0), so the hold cells are freed for it.
repair_design
unset_dont_use $kit(hold_cells)
repair_timing -setup -skip_last_gasp
detailed_placement
global_connect
check_placement -verbose
check_macros $sram_orientations
check_supplies
check_constraints

# Timing after the tree, slow and fast; hold not yet repaired
estimate_parasitics -placement
report_wns > [file join $reports cts_wns.txt]
report_tns > [file join $reports cts_tns.txt]
report_worst_slack -min > [file join $reports cts_hold.txt]
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > [file join $reports cts_setup.txt]
report_checks -path_delay min -group_path_count 10 -digits 1 > [file join $reports cts_min.txt]
report_design_area > [file join $reports cts_area.txt]
set sram_inputs [get_pins -of_objects [get_cells -filter "ref_name == fakeram_256x128" *] -filter "direction == input"]
report_checks -path_delay min -to $sram_inputs -group_path_count 5 -format end > [file join $reports cts_sram_hold.txt]
report_checks -path_delay max -from [get_cells -filter "ref_name == fakeram_256x128" *] -group_path_count 5 -format end > [file join $reports cts_sram_read.txt]

write_db $::env(FLOW_OUTPUT).odb
write_def $::env(FLOW_OUTPUT).def
write_verilog $::env(FLOW_OUTPUT).v
