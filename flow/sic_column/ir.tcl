# Own estimate of the static drop on the placed partition, fed at its M6
# straps, before the clock tree: every net toggles 0.2 times a cycle at the
# slow corner, and the SRAMs draw their Liberty power.
#   env: FLOW_INPUT (placed database), FLOW_REPORTS

source flow/sic_column/setup.tcl
estimate_parasitics -placement
set_power_activity -global -activity 0.2
report_power > [file join $::env(FLOW_REPORTS) ir_power.txt]

# The clock gate alone still drives every gated clock pin, so its current
# is left out of the worst figure until the tree buffers that net.
set supply 0.63
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
set report [open [file join $::env(FLOW_REPORTS) ir_drop.txt] w]
foreach net {VDD VSS} {
    set file [file join $::env(FLOW_REPORTS) ir_$net.csv]
    analyze_power_grid -net $net -source_type STRAPS -voltage_file $file
    set channel [open $file]
    gets $channel
    set worst 0.0
    set gate 0.0
    while {[gets $channel line] >= 0} {
        lassign [split $line ,] inst pin layer x y volts
        set drop [expr {$net eq "VDD" ? $supply - $volts : $volts}]
        if {[string match *u_icg $inst]} { set gate [expr {max($gate, $drop)}]; continue }
        set worst [expr {max($worst, $drop)}]
    }
    close $channel
    puts $report [format "%s worst %.2f mV (%.2f%%), at the clock gate %.2f mV" $net [expr {1000 * $worst}] [expr {100 * $worst / $supply}] [expr {1000 * $gate}]]
}
close $report
