# sic_column repair and detailed placement, then timing with ideal clocks
#   env: FLOW_INPUT (stitched database), FLOW_OUTPUT, FLOW_REPORTS

source flow/sic_column/setup.tcl
set reports $::env(FLOW_REPORTS)

# Port buffers
# An input that meets logic (the enables of the inferred clock gates, say)
# gets a buffer at its pin, so that the wire and load behind the pin are
# the partition's own; repairs must leave it. Inputs that go straight to
# registers need none.
set port_buffer BUFx4_ASAP7_75t_L
foreach port [get_ports -filter "direction == input" *] {
    set name [get_full_name $port]
    if {$name eq "core_clk"} continue
    set net [get_nets -of_objects $port]
    set logic 0
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        if {![get_property [get_cells -of_objects $pin] is_sequential]} { set logic 1 }
    }
    if {!$logic} continue
    set stem [regsub -all {\W} $name _]
    set buffer [insert_buffer -buffer_cell $port_buffer -net [get_full_name $net] -buffer_name port_$stem -net_name port_$stem]
    set_dont_touch $buffer
}

# An output that a register drives straight from its flop (cx_data, whose
# register holds the complement) gets a buffer at its pin too, so that the
# flop does not drive the wire and load outside the partition.
foreach port [get_ports -filter "direction == output" *] {
    set name [get_full_name $port]
    set net [get_nets -of_objects $port]
    set driver [get_pins -of_objects $net -filter "direction == output"]
    if {$driver eq "" || ![get_property [get_cells -of_objects $driver] is_sequential]} continue
    set stem [regsub -all {\W} $name _]
    set buffer [insert_buffer -buffer_cell $port_buffer -net [get_full_name $net] -buffer_name port_$stem -net_name port_$stem]
    set_dont_touch $buffer
}

# Repair
# scan_en and the chain wires are buffered here, with the rest of the
# nets, since stitching comes after global placement.
estimate_parasitics -placement
repair_design
repair_timing -setup -skip_last_gasp

detailed_placement
check_placement -verbose
check_macros $sram_orientations
check_supplies
check_constraints

# Timing at the slow corner, ideal clocks
estimate_parasitics -placement
report_wns > [file join $reports placed_wns.txt]
report_tns > [file join $reports placed_tns.txt]
report_worst_slack -min > [file join $reports placed_hold.txt]
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > [file join $reports placed_setup.txt]
report_checks -path_delay min -group_path_count 5 -digits 1 > [file join $reports placed_min.txt]
report_design_area > [file join $reports placed_area.txt]

write_db $::env(FLOW_OUTPUT).odb
write_def $::env(FLOW_OUTPUT).def
write_verilog $::env(FLOW_OUTPUT).v
