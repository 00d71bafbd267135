# sic_column detailed route, antennas, fill, final database and netlist
#   env: FLOW_INPUT (global route database), FLOW_OUTPUT, FLOW_REPORTS, FLOW_CORNERS (SS FF)

source flow/sic_column/setup.tcl
set block [ord::get_db_block]
set reports $::env(FLOW_REPORTS)
set ::clock_tree_built 1
read_sdc constraints/sic_column.sdc
set_propagated_clock [all_clocks]
if {![grt::have_routes]} { flow_fail "no global routes in $::env(FLOW_INPUT)" }

# Detailed route
# Signals stay on M2 to M6; M7 and above belong to the top.
set route_args [list -bottom_routing_layer M2 -top_routing_layer M6 -verbose 1]
set drc_report [file join $reports route_drc.rpt]
detailed_route {*}$route_args -output_drc $drc_report

# Antennas
# The kit's LEF has no antenna rules, so this should find nothing; it runs
# to catch a kit that gains them.
set antenna_faults [check_antennas -report_file [file join $reports route_antennas.txt]]
if {$antenna_faults} {
    repair_antennas
    detailed_route {*}$route_args -output_drc $drc_report
    set antenna_faults [check_antennas -report_file [file join $reports route_antennas.txt]]
}

# Repair on the extracted wires
# The constraints are read again once the wires are extracted, so that the
# port delays count from the mean arrival over routed clock nets.
set hold_margin 10
extract_parasitics -ext_model_file $kit(rcx_rules) -for_timing
read_sdc constraints/sic_column.sdc
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min
unset_dont_use $kit(hold_cells)
repair_on_routes $hold_margin [list -ext_model_file $kit(rcx_rules)] \
    [concat $route_args [list -output_drc $drc_report]]

# SRAM inputs, 8 ps more in hand
# Sign-off's extraction reads each SRAM clock gate about 4 ps slower and
# the write data about 3 ps faster than the flow's, so the SRAM inputs keep
# 8 ps more than the other ends. A delay cell goes in front of each pin
# still short of that; its wires are routed with the fill below. The pads
# are tried in order, each where the pin has at least the setup slack
# given (ps); a pin without room for any keeps the repair's margin. By
# default every short pin takes an HB3.
extract_parasitics -ext_model_file $kit(rcx_rules) -for_timing
set sram_hold_margin [expr {$hold_margin + 8}]
if {![info exists sram_pads]} { set sram_pads {HB3xp67_ASAP7_75t_R -Inf} }
set sram_inputs [get_pins -of_objects [get_cells -filter "ref_name == $kit(sram)" *] -filter "direction == input"]
set sram_short {}
set sram_tight 0
foreach pin $sram_inputs {
    if {[get_property $pin slack_min] >= $sram_hold_margin} continue
    set setup [get_property $pin slack_max]
    set pad {}
    foreach {cell need} $sram_pads {
        if {$setup >= $need} {
            set pad $cell
            break
        }
    }
    if {$pad eq ""} {
        incr sram_tight
        continue
    }
    lappend sram_short $pin $pad
}
global_route -start_incremental
set sram_pad_cells {}
foreach {pin pad} $sram_short {
    lappend sram_pad_cells [insert_buffer -buffer_cell $pad -load_pins $pin -buffer_name sram_hold -net_name sram_hold]
}

# Long wires before the pads
# A pad stands at its SRAM pin, so the wire before it stays with the old
# driver, and the pad's own input has the kit's slew limit. Sign-off's
# extraction read one such input 1.6 ps over the limit (a NOR2x1 over
# 116 um, run signoff-11), where the flow's final extraction read 302.0 ps
# and the estimate at this point 271.0 ps, too far below for a repair with
# a margin to see it. Where FLOW_PAD_DRIVE_SPAN is set (um), a pad whose
# driver stands farther away than that gets a buffer halfway along.
if {[info exists ::env(FLOW_PAD_DRIVE_SPAN)] && $::env(FLOW_PAD_DRIVE_SPAN) > 0} {
    set span [ord::microns_to_dbu $::env(FLOW_PAD_DRIVE_SPAN)]
    set pad_drives 0
    foreach cell $sram_pad_cells {
        set inst [$block findInst [get_full_name $cell]]
        set input [$inst findITerm A]
        set net [$input getNet]
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
        if {$driver eq ""} continue
        lassign [$driver getLocation] dx dy
        lassign [$inst getLocation] px py
        if {abs($dx - $px) + abs($dy - $py) <= $span} continue
        set middle [list [ord::dbu_to_microns [expr {($dx + $px) / 2}]] [ord::dbu_to_microns [expr {($dy + $py) / 2}]]]
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins [get_full_name $cell]/A] -location $middle \
            -buffer_name pad_drive -net_name pad_drive
        incr pad_drives
    }
    puts "SRAM pads with a buffer halfway from their driver: $pad_drives"
}
detailed_placement
set congestion_report [file join $reports route_congestion.rpt]
file delete -force $congestion_report
global_route -end_incremental -congestion_report_file $congestion_report
if {[file exists $congestion_report] && [file size $congestion_report] > 0} {
    flow_fail "global route overflow after the SRAM input pads, see $congestion_report"
}
puts "SRAM inputs padded for hold: [expr {[llength $sram_short] / 2}], left unpadded for setup: $sram_tight"

# Fill
# Every row is filled and the taps stay. The router then runs once more
# over the filled rows, since decap cells carry metal of their own.
filler_placement $kit(fill)
global_connect
check_placement -verbose
check_supplies
detailed_route {*}$route_args -output_drc $drc_report

if {![file exists $drc_report]} { flow_fail "the router wrote no report" }
set channel [open $drc_report]
set router_faults [regexp -all -line {^violation type} [read $channel]]
close $channel
set summary [open [file join $reports route_summary.txt] w]
puts $summary "router violations $router_faults"
puts $summary "antenna violations $antenna_faults"
close $summary
if {$router_faults} { flow_fail "$router_faults routing violations, see $drc_report" }

# Final database and netlist
# Both are written before any extraction, which drops the router's patches.
write_db $::env(FLOW_OUTPUT).odb
write_def $::env(FLOW_OUTPUT).def
write_verilog -remove_cells [list {*}$kit(fill) $kit(tap)] $::env(FLOW_OUTPUT).v

# Parasitics and timing on the extracted wires, slow and fast
extract_parasitics -ext_model_file $kit(rcx_rules)
write_spef $::env(FLOW_OUTPUT).spef
read_spef $::env(FLOW_OUTPUT).spef
read_sdc constraints/sic_column.sdc
set_propagated_clock [all_clocks]
report_wns > [file join $reports route_wns.txt]
report_tns > [file join $reports route_tns.txt]
report_worst_slack -max > [file join $reports route_setup_worst.txt]
report_worst_slack -min > [file join $reports route_hold.txt]
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > [file join $reports route_setup.txt]
report_checks -path_delay min -group_path_count 10 -digits 1 > [file join $reports route_min.txt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $reports route_electrical.txt]
report_design_area > [file join $reports route_area.txt]
report_sram_clock $corners [file join $reports route_sram_arrival.txt]
set sram_inputs [get_pins -of_objects [get_cells -filter "ref_name == fakeram_256x128" *] -filter "direction == input"]
report_checks -path_delay min -to $sram_inputs -group_path_count 5 -format end > [file join $reports route_sram_hold.txt]
