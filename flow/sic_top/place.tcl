# Placement of sic_top's spine logic, timed at the slow corner with ideal clocks

source [file join [file dirname [info script]] setup.tcl]

# Settings
# The spine holds few cells for its area, since its height is set by the
# buses' tracks; a low target density spreads them and their wires.
set place_density 0.35
set seed 1
set max_wire_length 200

# Port buffers
# Every switching port gets a buffer of its own.
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L

# Global placement
global_placement -timing_driven -routability_driven -density $place_density -random_seed $seed

# Electrical repair and setup timing
estimate_parasitics -placement
repair_design -max_wire_length $max_wire_length
repair_timing -setup

# Legal placement
detailed_placement
optimize_mirroring
check_placement -verbose

# Reports
estimate_parasitics -placement
set reports $::env(TOP_REPORTS)
file mkdir $reports
report_checks -path_delay max -group_path_count 20 -format end > $reports/4_place_endpoints.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap input_pins fanout} -digits 1 > $reports/4_place_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_place_electrical.txt
with_output_to_variable summary {
    report_worst_slack -max -digits 1
    report_tns -digits 1
    report_design_area
}
puts $summary
set channel [open $reports/4_place_summary.txt w]
puts $channel $summary
close $channel

write_db $::env(STAGE_OUTPUT_DB)
write_def $::env(STAGE_OUTPUT_DEF)
