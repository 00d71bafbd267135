# sic_column scan swap: every flop becomes its scan twin
#   env: FLOW_INPUT (floorplan database), FLOW_OUTPUT, FLOW_REPORTS

source flow/sic_column/setup.tcl
source flow/lib/scan.tcl
set block [ord::get_db_block]

set swapped [scan_swap $kit(scan_twin) scan_en]

# Synthesis ties the test enable of the gates it infers low; in mode
# shift every gate must be open, as the RTL's own gate is by test_mode.
set gates [scan_clock_gates $kit(clock_gate) SE test_mode]
global_connect
check_supplies 0

# No flop may stay without scan
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL|DLL)} $master]} { flow_fail "[$inst getName] ($master) has no scan twin" }
}
set report [open [file join $::env(FLOW_REPORTS) scan_swap.txt] w]
puts $report "flops swapped to scan twins: $swapped"
puts $report "clock gates moved to test_mode: $gates"
close $report
puts "scan swap: $swapped flops, $gates clock gates"

write_db $::env(FLOW_OUTPUT).odb
write_def $::env(FLOW_OUTPUT).def
