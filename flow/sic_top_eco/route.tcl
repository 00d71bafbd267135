# Detailed routing of the nets that the ECO opened, and their extraction

source [file join [file dirname [info script]] .. sic_top setup.tcl]
source [file join [file dirname $::env(FLOW_KIT)] top_paths.tcl]
source [file join [file dirname [info script]] eco.tcl]
set block [ord::get_db_block]
set reports $::env(TOP_REPORTS)
set stage [file rootname [file tail $::env(STAGE_OUTPUT_DB)]]

set markers [route_open_nets $reports/${stage}_drc.rpt]
set antennas [check_antennas -report_file $reports/${stage}_antennas.txt]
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

# Extraction, and timing in mode func_eco
unset ::sdc_scan_free
read_sdc $::env(TOP_SDC)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit(rcx_rules)
write_spef $stem.spef
foreach corner {slow fast} { read_spef -corner $corner $stem.spef }
report_checks -path_delay max -group_path_count 5 -sort_by_slack -digits 1 -corner slow > $reports/${stage}_paths.txt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 1 -corner fast > $reports/${stage}_hold.txt
report_path_table $reports/${stage}_failing.txt
stage_summary $reports/${stage}_summary.txt [list "router markers $markers, antenna violations $antennas"]
