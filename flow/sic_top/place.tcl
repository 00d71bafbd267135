# Placement of sic_top's spine logic with its scan chains, timed at the slow
# corner with ideal clocks

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname $::env(FLOW_KIT)] scan.tcl]
source [file join [file dirname $::env(FLOW_KIT)] top_paths.tcl]
source [file join [file dirname $::env(FLOW_KIT)] top_regions.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Settings
# The spine holds few cells for its area, since its height is set by the
# buses' tracks; a low target density spreads them and their wires.
set place_density 0.35
set seed 1
if {![info exists max_wire_length]} { set max_wire_length 200 }
set chain_column 10
set scan_out_buffer BUFx2_ASAP7_75t_L

# Repair effort
# Paths that cannot meet still leave the repair at work on those that can.
set_opt_config -close_reachable 1

# Global placement
global_placement -timing_driven -routability_driven -density $place_density -random_seed $seed

# Spares beside each unit and at the spine's quarter points, fixed before
# legalization, the scan chains and the clock trees
source [file join [file dirname $::env(FLOW_KIT)] spares.tcl]
set spares {}
foreach {group unit clock} {regs u_regs hclk seq u_seq core_clk bcast u_bcast core_clk merge u_merge core_clk mon u_mon core_clk} {
    lassign [spare_unit_centre [list $unit.]] x y
    dict set spares $group [spare_group $group $clock $x $y]
}
set row_boxes [lmap row [$block getRows] { $row getBBox }]
set spine_y [expr {([tcl::mathfunc::min {*}[lmap box $row_boxes { $box yMin }]] + [tcl::mathfunc::max {*}[lmap box $row_boxes { $box yMax }]]) / 2}]
set core [$block getCoreArea]
foreach {group quarter} {spine_w 0.25 spine_e 0.75} {
    set x [expr {round([$core xMin] + $quarter * ([$core xMax] - [$core xMin]))}]
    dict set spares $group [spare_group $group core_clk $x $spine_y]
}
global_connect
spare_report [file join $::env(TOP_REPORTS) spares.txt] $spares

# Scan chains by location
# Chain 16 takes the core_clk flops in a loop from its pins at the south
# centre: west along the spine's lower half, back along the upper half, on
# east and back along the lower half, so that no link is long and both ends
# lie near the pins. Chain 17 takes the hclk flops outward from its pins.
# A flop behind a clock gate belongs to the gate's clock. No
# chain may end on a synchronizer's first stage, so such a flop is moved
# off the end.
proc clock_source {net} {
    global kit
    while {1} {
        set gate {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [string match $kit(clock_gate) [[[$iterm getInst] getMaster] getName]]} {
                set gate [$iterm getInst]
            }
        }
        if {$gate eq ""} { return [$net getName] }
        set net [[$gate findITerm CLK] getNet]
    }
}
set core_flops {}
set hclk_flops {}
foreach inst [scan_flops {}] {
    set clock [clock_source [[$inst findITerm CLK] getNet]]
    switch -- $clock {
        core_clk { lappend core_flops $inst }
        hclk { lappend hclk_flops $inst }
        default { flow_fail "[$inst getName] is clocked by $clock" }
    }
}
set column [expr {$chain_column * $dbu}]
set core_start [[[$block findBTerm {scan_in[16]}] getBBox] xMin]
set hclk_start [[[$block findBTerm {scan_in[17]}] getBBox] xMin]
set west [[$block getCoreArea] xMin]
set east [[$block getCoreArea] xMax]
set heights [lsort -integer [lmap inst $core_flops { lindex [inst_centre $inst] 1 }]]
set middle [expr {([lindex $heights 0] + [lindex $heights end]) / 2}]
set quarters {}
foreach inst $core_flops {
    lassign [inst_centre $inst] x y
    dict lappend quarters [expr {$x < $core_start ? "west" : "east"}][expr {$y < $middle ? "_lower" : "_upper"}] $inst
}
set core_order {}
foreach {quarter start} [list west_lower $core_start west_upper $west east_upper $core_start east_lower $east] {
    if {[dict exists $quarters $quarter]} {
        lappend core_order {*}[scan_serpentine [dict get $quarters $quarter] $column $start]
    }
}
set hclk_order [scan_serpentine $hclk_flops $column $hclk_start]

set chains [open $::env(TOP_CHAINS) w]
foreach chain {16 17} order [list $core_order $hclk_order] {
    if {[string match *_sync.stage1* [[lindex $order end] getName]]} {
        set order [linsert [lrange $order 0 end-1] end-1 [lindex $order end]]
    }
    set names [scan_chain $order scan_in\[$chain\] scan_out\[$chain\] $scan_out_buffer]
    puts $chains "chain $chain scan_in\[$chain\] scan_out\[$chain\] [llength $names]"
    foreach name $names { puts $chains "  $name" }
}
close $chains

# Scan outputs held low outside shift
# As the partitions' are in the RTL, the top's own chain outputs pass an
# AND with scan_en in place of the plain buffer, so that in func they stay
# at 0 as the RTL's tied outputs do.
set gate_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_L]
set scan_enable [[$block findBTerm scan_en] getNet]
foreach chain {16 17} {
    set buffer [$block findInst scan_out_buffer_scan_out_${chain}_]
    if {$buffer eq "NULL"} { flow_fail "no scan output buffer of chain $chain" }
    set from [[$buffer findITerm A] getNet]
    set to [[$buffer findITerm Y] getNet]
    lassign [inst_centre $buffer] x y
    odb::dbInst_destroy $buffer
    set gate [odb::dbInst_create $block $gate_master scan_out_gate_$chain]
    [$gate findITerm A] connect $from
    [$gate findITerm B] connect $scan_enable
    [$gate findITerm Y] connect $to
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
}
global_connect
puts "place: scan chains of [llength $core_order] and [llength $hclk_order] flops"

# Port buffers
# Every switching port gets a buffer of its own.
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L
puts "place: [hold_long_nets $long_net_span] long nets held to M4 and M5"

# Electrical repair and setup timing
estimate_parasitics -placement
repair_design -max_wire_length $max_wire_length
repair_timing -setup

# Legal placement, then a second repair from legal places
keep_regions_to_registers
detailed_placement
estimate_parasitics -placement
repair_timing -setup
keep_regions_to_registers
detailed_placement
optimize_mirroring
check_placement -verbose
check_macros {R0 MX}
check_supplies
check_constraints

# Reports in mode func as signed off, scan_en and test_mode held at 0
unset ::sdc_scan_free
read_sdc $::env(TOP_SDC)
estimate_parasitics -placement
set reports $::env(TOP_REPORTS)
file mkdir $reports
report_checks -path_delay max -group_path_count 20 -format end > $reports/4_place_endpoints.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap input_pins fanout} -digits 1 > $reports/4_place_paths.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/4_place_hold.txt
report_path_table $reports/4_place_failing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_place_electrical.txt
set summary [stage_summary $reports/4_place_summary.txt {}]

write_db $::env(STAGE_OUTPUT_DB)
write_def $::env(STAGE_OUTPUT_DEF)
write_verilog [file rootname $::env(STAGE_OUTPUT_DB)].v
