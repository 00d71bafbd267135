# Repair of sic_top on its extracted wires, the routes mended in place, and
# the final database, DEF and netlist

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname $::env(FLOW_KIT)] top_paths.tcl]
source [file join [file dirname $::env(FLOW_KIT)] top_regions.tcl]
source [file join [file dirname [info script]] clock_report.tcl]
set block [ord::get_db_block]
set reports $::env(TOP_REPORTS)
set hold_margin 10
set setup_margin 20
if {![info exists final_slew_margin]} { set final_slew_margin 0 }
if {![info exists final_setup_after_slew]} { set final_setup_after_slew 0 }

# Repair
# The routed stage's own extraction is read back, so that this session
# extracts nothing before the final database is written. New cells go into
# the rows that the fillers leave, and only their nets are routed again.
read_spef [file rootname $::env(STAGE_INPUT_DB)].spef
remove_fillers
global_route -start_incremental
repair_hold_with_delay_cells $hold_margin
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp

# Inputs and slews after repair
# Setup repair takes out a buffer that does not pay, also one that stood
# alone at an input (ahb_hwdata[17] lost its own), and may size a cell up
# beyond what its driver can turn within the slew limit. An input without
# a buffer gets one again (outputs would all get a second), and the slews
# are repaired on the extracted wires, with final_slew_margin in hand
# where it is set.
buffer_ports -inputs -buffer_cell BUFx4_ASAP7_75t_L
repair_design {*}[expr {$final_slew_margin > 0 ? [list -slew_margin $final_slew_margin] : {}}]
# A grade can have setup repaired again after the slew repair, with a
# margin of its own (ps). It must cover the amount by which sign-off reads
# the longest spine hops worse than this stage's extraction, 14 ps on the
# derivative's downlink hop, and should leave alone the many paths that the
# slew buffers took only a little below the full margin, which the full
# margin reworks by the thousand.
if {![info exists final_resetup_margin]} { set final_resetup_margin 16 }
if {$final_setup_after_slew} {
    repair_timing -setup -setup_margin $final_resetup_margin -skip_last_gasp
}
keep_regions_to_registers
detailed_placement
global_route -end_incremental
filler_placement $kit(fill)
global_connect
check_placement -verbose

file delete $reports/8_final_drc.rpt
detailed_route -output_drc $reports/8_final_drc.rpt -verbose 1
set markers 0
if {[file exists $reports/8_final_drc.rpt]} {
    set channel [open $reports/8_final_drc.rpt]
    set markers [regexp -all {violation type} [read $channel]]
    close $channel
}
set antennas [check_antennas -report_file $reports/8_final_antennas.txt]
check_supplies

# Final database, DEF and netlist, before any extraction
set stem [file rootname $::env(STAGE_OUTPUT_DB)]
if {$markers || $antennas} {
    write_db ${stem}_failed.odb
    write_def ${stem}_failed.def
    flow_fail "the mended route leaves $markers markers and $antennas antenna violations"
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
report_clock_arrivals $reports/8_final_clock.txt
report_checks -path_delay max -group_path_count 5 -sort_by_slack -digits 1 -corner slow > $reports/8_final_paths.txt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 1 -corner fast > $reports/8_final_hold.txt
report_path_table $reports/8_final_failing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/8_final_electrical.txt
set summary [stage_summary $reports/8_final_summary.txt [list "router markers $markers, antenna violations $antennas"]]
