# Global routing of sic_top, with setup and hold repair on its wires

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname $::env(FLOW_KIT)] top_paths.tcl]
source [file join [file dirname $::env(FLOW_KIT)] top_regions.tcl]
set block [ord::get_db_block]
set reports $::env(TOP_REPORTS)

source [file join [file dirname [info script]] clock_report.tcl]

# Settings
# Every layer is offered at its full capacity. Any cut on M2 and M3 left
# overflow at the foot of the middle channel, where the south pins enter
# the spine, and the detailed route needed no such reserve.
set layer_adjustments {M2 0 M3 0 M4 0 M5 0 M6 0 M7 0}
set hold_margin 10
set setup_margin 20

# Detailed routing starts only from timing that is nearly met: setup within
# 5% of the period at the slow corner, hold within 10 ps at the fast one.
set setup_floor [expr {-0.05 * [get_property [get_clocks core_clk] period]}]
set hold_floor -10

# Global route
# The router writes a congestion report only where there is congestion, so
# older reports go first.
file delete $reports/6_groute_congestion.rpt $reports/6_groute_congestion_final.rpt
foreach {layer share} $layer_adjustments { set_global_routing_layer_adjustment $layer $share }
global_route -congestion_iterations 100 -congestion_report_file $reports/6_groute_congestion.rpt -verbose

# Repair on global routes
estimate_parasitics -global_routing
stage_summary $reports/6_groute_before_repair.txt
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
repair_hold_with_delay_cells $hold_margin
keep_regions_to_registers
detailed_placement
global_route -end_incremental -congestion_report_file $reports/6_groute_congestion_final.rpt

# Detailed routing starts only from a global route without overflow.
set overflow 0
if {[file exists $reports/6_groute_congestion_final.rpt]} {
    set channel [open $reports/6_groute_congestion_final.rpt]
    set overflow [regexp -all {violation type} [read $channel]]
    close $channel
}
if {$overflow} { flow_fail "global route leaves $overflow congested gcell edges" }
check_placement -verbose
check_supplies
check_constraints

# Reports in mode func, scan_en and test_mode held at 0
unset ::sdc_scan_free
read_sdc $::env(TOP_SDC)
estimate_parasitics -global_routing
report_clock_arrivals $reports/6_groute_clock.txt
report_checks -path_delay max -group_path_count 20 -format end -corner slow > $reports/6_groute_endpoints.txt
report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {slew cap input_pins fanout} -digits 1 -corner slow > $reports/6_groute_paths.txt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 1 -corner fast > $reports/6_groute_hold.txt
report_path_table $reports/6_groute_failing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_groute_electrical.txt
set summary [stage_summary $reports/6_groute_summary.txt {}]
set setup [corner_slack slow max]
set hold [corner_slack fast min]
if {$setup < $setup_floor || $hold < $hold_floor} {
    flow_fail "global route timing not near met: setup $setup ps (floor $setup_floor), hold $hold ps (floor $hold_floor)"
}

write_db $::env(STAGE_OUTPUT_DB)
write_def $::env(STAGE_OUTPUT_DEF)
