# sic_column global route, judged before detailed routing
#   env: FLOW_INPUT (clock tree database), FLOW_OUTPUT, FLOW_REPORTS, FLOW_CORNERS (SS FF)

source flow/sic_column/setup.tcl
set reports $::env(FLOW_REPORTS)
set ::clock_tree_built 1
read_sdc constraints/sic_column.sdc
set_propagated_clock [all_clocks]

# Route
# Without -allow_congestion the router stops on overflow; the congestion
# report is checked as well, since a stage must not go on with any.
set congestion_report [file join $reports groute_congestion.rpt]
file delete -force $congestion_report
if {![info exists groute_adjustments]} { set groute_adjustments {M2-M6 0.25} }
foreach {layers adjustment} $groute_adjustments { set_global_routing_layer_adjustment $layers $adjustment }
global_route -congestion_iterations 100 -congestion_report_file $congestion_report -verbose
if {[file exists $congestion_report] && [file size $congestion_report] > 0} {
    flow_fail "global route overflow, see $congestion_report"
}

# Repair on the global routes
# Setup at the slow corner, and hold at the fast one for the first time, with
# a margin for what flat timing at the top finds worse than the partition
# alone; the SRAMs' 50 ps of input hold is in their view. The constraints
# are read again on the estimated wires, so that the port delays count from
# the mean arrival over the same clock wires as the registers they reach.
# The routes of the nets that change are updated at the end.
set hold_margin 10
estimate_parasitics -global_routing
read_sdc constraints/sic_column.sdc
set_propagated_clock [all_clocks]
global_route -start_incremental
repair_design
repair_timing -setup -skip_last_gasp
unset_dont_use $kit(hold_cells)
repair_hold $hold_margin
detailed_placement
global_connect
global_route -end_incremental -congestion_report_file $congestion_report
if {[file exists $congestion_report] && [file size $congestion_report] > 0} {
    flow_fail "global route overflow after repair, see $congestion_report"
}
check_placement -verbose
check_supplies

# Timing on the global routes
estimate_parasitics -global_routing
report_wns > [file join $reports groute_wns.txt]
report_tns > [file join $reports groute_tns.txt]
report_worst_slack -min > [file join $reports groute_hold.txt]
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > [file join $reports groute_setup.txt]
report_checks -path_delay min -group_path_count 5 -digits 1 > [file join $reports groute_min.txt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $reports groute_electrical.txt]
report_sram_clock $corners [file join $reports groute_sram_arrival.txt]
check_antennas -report_file [file join $reports groute_antennas.txt]

write_db $::env(FLOW_OUTPUT).odb
write_def $::env(FLOW_OUTPUT).def
