# sic_column clock tree, repair against the built tree, detailed placement
#   env: FLOW_INPUT (placed database), FLOW_OUTPUT, FLOW_REPORTS, FLOW_CORNERS (SS FF)

source flow/sic_column/setup.tcl
set block [ord::get_db_block]
set reports $::env(FLOW_REPORTS)

# SRAM clock pins off the register tree
# The tree builder would put the SRAMs on a macro tree that arrives late at
# the far end of the partition. They get a branch of their own below.
set sram_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    lappend sram_clock_pins $pin
    $pin disconnect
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
# trunk at the top of the logic band and a leaf below each channel for each
# SRAM, three levels against the register tree's six or seven, so that the
# SRAMs are clocked ahead of the flops. A leaf drives 87 um of wire up the
# channel into a 25 fF pin; its net is kept to M4 and M5, since M3 has twice
# M5's resistance. A wider rule was tried and dropped: the router builds
# such nets at the normal width all the same.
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

set sram_root_buffer BUFx16f_ASAP7_75t_L
set sram_trunk_buffer BUFx24_ASAP7_75t_L
set sram_leaf_buffer BUFx16f_ASAP7_75t_L
set clock_pin [[$block findBTerm core_clk] getBBox]
set centre [ord::dbu_to_microns [expr {([$clock_pin xMin] + [$clock_pin xMax]) / 2}]]
set sram_bottom [ord::dbu_to_microns [[[[lindex $sram_clock_pins 0] getInst] getBBox] yMin]]
set band_top [expr {$sram_bottom - 2.16 - 1.0}]

set root [sram_clock_buffer sram_clock_root $sram_root_buffer [[$block findBTerm core_clk] getNet] $centre 0.5]
set trunk [sram_clock_buffer sram_clock_trunk $sram_trunk_buffer $root $centre $band_top]
set leaf 0
foreach pin $sram_clock_pins {
    set box [[$pin getInst] getBBox]
    set pin_edge [expr {[[$pin getInst] getOrient] eq "MY" ? [$box xMax] : [$box xMin]}]
    set net [sram_clock_buffer sram_clock_leaf[incr leaf] $sram_leaf_buffer $trunk [ord::dbu_to_microns $pin_edge] $band_top]
    $pin connect $net
    set_net_routing -layers M4-M5 [get_nets [$net getName]]
}
detailed_placement
check_placement -verbose

# Constraints again, against the built tree
# Port delays count from the registers' mean clock arrival, which exists
# only once the tree is built.
set ::clock_tree_built 1
read_sdc constraints/sic_column.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Tree as built
report_clock_skew > [file join $reports cts_skew.txt]
report_clock_latency > [file join $reports cts_latency.txt]
report_sram_clock $corners [file join $reports cts_sram_arrival.txt]

# Repair
# Setup only: on placement estimates the SRAM branch's long channel runs read
# some 60 ps slower than once routed, which would pad thousands of SRAM
# inputs for hold. Hold is repaired on the global routes.
repair_design
repair_timing -setup -skip_last_gasp
detailed_placement
global_connect
check_placement -verbose
check_macros {R0 MY}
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
