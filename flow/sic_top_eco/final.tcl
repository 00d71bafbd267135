# Final database, DEF, netlist and extraction of the ECO revision

source [file join [file dirname [info script]] .. sic_top setup.tcl]
source [file join [file dirname $::env(FLOW_KIT)] top_paths.tcl]
source [file join [file dirname [info script]] .. sic_top clock_report.tcl]
set block [ord::get_db_block]
set reports $::env(TOP_REPORTS)
set stage [file rootname [file tail $::env(STAGE_OUTPUT_DB)]]

# Checks of the layout as routed
global_connect
check_placement -verbose
check_supplies
set antennas [check_antennas -report_file $reports/${stage}_antennas.txt]
if {$antennas} { flow_fail "$antennas antenna violations" }

set stem [file rootname $::env(STAGE_OUTPUT_DB)]
write_db $::env(STAGE_OUTPUT_DB)
write_def $::env(STAGE_OUTPUT_DEF)
write_verilog -remove_cells [list {*}$kit(fill) $kit(tap)] $stem.v

# Extraction, and timing in mode func_eco
unset ::sdc_scan_free
read_sdc $::env(TOP_SDC)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit(rcx_rules)
write_spef $stem.spef
foreach corner {slow fast} { read_spef -corner $corner $stem.spef }
read_sdc $::env(TOP_SDC)
report_clock_arrivals $reports/${stage}_clock.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.txt
stage_summary $reports/${stage}_summary.txt [list "antenna violations $antennas"]
