# Detailed routing of sic_top and fill, then its own extraction for the repair

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname $::env(FLOW_KIT)] top_paths.tcl]
set block [ord::get_db_block]
set reports $::env(TOP_REPORTS)

# Fill
# Fillers and decaps go in before the wires, since decaps placed after
# routing can break spacing to them.
filler_placement $kit(fill)
global_connect
check_placement -verbose

# Detailed route
# Markers that the router leaves on a few nets are taken off by removing
# those nets' wires and routing them again, at most twice.
proc route_markers {report} {
    if {![file exists $report]} { return {} }
    set channel [open $report]
    set text [read $channel]
    close $channel
    set nets {}
    foreach {all name} [regexp -all -inline {net:(\S+)} $text] { lappend nets $name }
    list [regexp -all {violation type} $text] [lsort -unique $nets]
}
file delete $reports/7_route_drc.rpt
detailed_route -output_drc $reports/7_route_drc.rpt -verbose 1
lassign [route_markers $reports/7_route_drc.rpt] markers marked
if {$markers eq ""} { set markers 0 }
for {set attempt 1} {$attempt <= 2 && $markers > 0 && [llength $marked] <= 20} {incr attempt} {
    foreach name $marked {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    puts "route: $markers markers on [llength $marked] nets; their wires taken off, routing again ($attempt)"
    file delete $reports/7_route_drc.rpt
    detailed_route -output_drc $reports/7_route_drc.rpt -verbose 1
    lassign [route_markers $reports/7_route_drc.rpt] markers marked
    if {$markers eq ""} { set markers 0 }
}

# Antennas
set antennas [check_antennas -report_file $reports/7_route_antennas.txt]
check_supplies

# Routed database and DEF, before any extraction
set stem [file rootname $::env(STAGE_OUTPUT_DB)]
if {$markers || $antennas} {
    write_db ${stem}_failed.odb
    write_def ${stem}_failed.def
    flow_fail "detailed route leaves $markers markers and $antennas antenna violations"
}
write_db $::env(STAGE_OUTPUT_DB)
write_def $::env(STAGE_OUTPUT_DEF)
write_verilog -remove_cells [list {*}$kit(fill) $kit(tap)] $stem.v

# Timing on extracted wires, mode func
unset ::sdc_scan_free
read_sdc $::env(TOP_SDC)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit(rcx_rules)
write_spef $stem.spef
report_checks -path_delay max -group_path_count 5 -sort_by_slack -digits 1 -corner slow > $reports/7_route_paths.txt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 1 -corner fast > $reports/7_route_hold.txt
report_path_table $reports/7_route_failing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/7_route_electrical.txt
set summary [stage_summary $reports/7_route_summary.txt [list "router markers $markers, antenna violations $antennas"]]
