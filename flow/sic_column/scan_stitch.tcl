# sic_column scan chains, stitched by location after global placement
#   env: FLOW_INPUT (placed database), FLOW_OUTPUT, FLOW_REPORTS, FLOW_CHAINS

source flow/sic_column/setup.tcl
source flow/lib/scan.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Two chains, west and east of the scan pins
# Each chain winds outward in columns of 10 um through the flops farther
# from the pin edge and back through the nearer ones, so that it starts and
# ends near the scan pins and its wires stay short. This order serves
# placement and repair only: the clock tree stage stitches the chains again
# in clock order and writes the chain file that the scan test reads.
set scan_exclude {}
set scan_out_buffer BUFx2_ASAP7_75t_L
set flops [scan_flops $scan_exclude]
set by_x [lsort -integer -index 0 [lmap inst $flops { list [lindex [inst_centre $inst] 0] $inst }]]
set half [expr {[llength $by_x] / 2}]
set west [lmap entry [lrange $by_x 0 [expr {$half - 1}]] { lindex $entry 1 }]
set east [lmap entry [lrange $by_x $half end] { lindex $entry 1 }]
set start [[[$block findBTerm scan_in[0]] getBBox] xMin]
set column [expr {10 * $dbu}]

set chains [open $::env(FLOW_CHAINS) w]
foreach chain {0 1} flops [list $west $east] {
    set order [scan_out_and_back $flops $column $start]
    set names [scan_chain $order scan_in\[$chain\] scan_out\[$chain\] $scan_out_buffer]
    puts $chains "chain $chain scan_in\[$chain\] scan_out\[$chain\] [llength $names]"
    foreach name $names { puts $chains "  $name" }
}
close $chains
global_connect
check_supplies 0
check_constraints
puts "scan chains: [llength $west] and [llength $east] flops"

write_db $::env(FLOW_OUTPUT).odb
write_def $::env(FLOW_OUTPUT).def
