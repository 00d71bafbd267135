# Clock trees of sic_top, then setup repair at the slow corner and hold
# repair at the fast one

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname $::env(FLOW_KIT)] top_paths.tcl]
source [file join [file dirname $::env(FLOW_KIT)] top_regions.tcl]
source [file join [file dirname [info script]] clock_report.tcl]
set block [ord::get_db_block]

# Settings
# The skew bound keeps the port registers within 30 ps of the mean arrival.
# Setup is repaired to 20 ps in hand, since sign-off's extraction of the
# routed top read about 10 ps less than the flow's own.
# Clock pins are held to 60 ps of slew at the slow corner, which keeps them
# well inside the limit at the typical one.
set max_skew 30
set max_slew 60
set hold_margin 10
set setup_margin 20
set tree_buffers [lmap size {4 8 12 16f} { expr {"BUFx${size}_ASAP7_75t_L"} }]

# Trees
# core_clk comes up the middle channel of the south row from its pin and is
# balanced over the spine's registers and the partitions' clock pins, each
# pin counted with the insertion delay of the partition's timing view. hclk
# reaches only the register block.
estimate_parasitics -placement
clock_tree_synthesis -buf_list $tree_buffers -root_buf BUFx16f_ASAP7_75t_L \
    -max_skew $max_skew -max_slew $max_slew
set_propagated_clock [all_clocks]
keep_regions_to_registers
detailed_placement

# Port budgets now count from the registers' mean arrival.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
relax_scan_paths
estimate_parasitics -placement
set reports $::env(TOP_REPORTS)
report_clock_arrivals $reports/5_cts_clock.txt
stage_summary $reports/5_cts_before_repair.txt

# Repair
# Setup is worst at the slow corner and hold at the fast one; the scan
# links between neighbouring flops need most of the hold padding. The
# setup repair leaves out its last steps, which would move clock cells and
# spend the skew that the scan links depend on.
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin
keep_regions_to_registers
detailed_placement
check_placement -verbose
check_supplies
check_constraints

# Reports in mode func, scan_en and test_mode held at 0
unset ::sdc_scan_free
read_sdc $::env(TOP_SDC)
estimate_parasitics -placement
report_clock_arrivals $reports/5_cts_clock_repaired.txt
report_checks -path_delay max -group_path_count 20 -format end -corner slow > $reports/5_cts_endpoints.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap input_pins fanout} -digits 1 -corner slow > $reports/5_cts_paths.txt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 1 -corner fast > $reports/5_cts_hold.txt
report_path_table $reports/5_cts_failing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_cts_electrical.txt
set summary [stage_summary $reports/5_cts_summary.txt {}]

write_db $::env(STAGE_OUTPUT_DB)
write_def $::env(STAGE_OUTPUT_DEF)
