# sic_column scan swap: every flop becomes its scan twin
#   env: FLOW_INPUT (floorplan database), FLOW_OUTPUT, FLOW_REPORTS

source flow/sic_column/setup.tcl
source flow/lib/scan.tcl
set block [ord::get_db_block]

set swapped [scan_swap $kit(scan_twin) scan_en]
global_connect
check_supplies 0

# No flop may stay without scan
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL|DLL)} $master]} { flow_fail "[$inst getName] ($master) has no scan twin" }
}
set report [open [file join $::env(FLOW_REPORTS) scan_swap.txt] w]
puts $report "flops swapped to scan twins: $swapped"
close $report
puts "scan swap: $swapped flops"

write_db $::env(FLOW_OUTPUT).odb
write_def $::env(FLOW_OUTPUT).def
