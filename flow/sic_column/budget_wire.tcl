# Spine-to-pin paths for the port budgets: a broadcast flop on the spine
# drives 250 um of wire to a partition pin, bare and with one repeater,
# on M4 and on M6, at the slow corner with the late derate.

source flow/lib/asap7.tcl
read_lef $kit(tech_lef)
foreach lef [kit_cell_lefs] { read_lef $lef }
foreach library [kit_liberty SS] { read_liberty $library }

set netlist [file join $::env(FLOW_REPORTS) budget_wire.v]
set channel [open $netlist w]
puts $channel {module budget_wire (input clk, input d, output q_bare, output q_repeated);
  wire bare, launch, repeated;
  DFFHQNx2_ASAP7_75t_L launch_bare (.CLK(clk), .D(d), .QN(bare));
  DFFHQNx2_ASAP7_75t_L capture_bare (.CLK(clk), .D(bare), .QN(q_bare));
  DFFHQNx2_ASAP7_75t_L launch_repeated (.CLK(clk), .D(d), .QN(launch));
  BUFx6f_ASAP7_75t_L repeater (.A(launch), .Y(repeated));
  DFFHQNx2_ASAP7_75t_L capture_repeated (.CLK(clk), .D(repeated), .QN(q_repeated));
endmodule}
close $channel
read_verilog $netlist
link_design budget_wire

create_clock -name core_clk -period 1017.25 [get_ports clk]
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05
initialize_floorplan -die_area {0 0 300 60} -core_area {0 0 300 60} -site $kit(site)
source $kit(rc_script)

proc put {name x y} {
    set inst [[ord::get_db_block] findInst $name]
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus PLACED
}
put launch_bare 1 10
put capture_bare 251 10
put launch_repeated 1 30
put repeater 126 30
put capture_repeated 251 30

foreach layer {M4 M6} {
    set_wire_rc -signal -layer $layer
    estimate_parasitics -placement
    foreach capture {capture_bare capture_repeated} {
        with_output_to_variable text { report_checks -to $capture/D -digits 1 }
        regexp {(\S+)\s+data arrival time} $text -> arrival
        regexp {(-\S+)\s+\S+\s+library setup time} $text -> setup
        puts [format "wire %s %-8s arrival %6.1f ps  setup %5.1f ps" $layer [string map {capture_ ""} $capture] $arrival [expr {-$setup}]]
    }
}
