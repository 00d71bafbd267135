# Views, design and constraints of sic_top, read at the start of every stage

source $::env(FLOW_KIT)
source [file join [file dirname $::env(FLOW_KIT)] checks.tcl]
set_thread_count $::env(TOOL_THREADS)

# Corners
# Setup is repaired at the slow corner and hold at the fast one, each with
# the partition's view of that corner.
define_corners slow fast
foreach library [kit_liberty SS] { read_liberty -corner slow $library }
read_liberty -corner slow $::env(TOP_COLUMN_LIB_SLOW)
foreach library [kit_liberty FF] { read_liberty -corner fast $library }
read_liberty -corner fast $::env(TOP_COLUMN_LIB_FAST)

if {[info exists ::env(STAGE_INPUT_DB)]} {
    read_db $::env(STAGE_INPUT_DB)
} else {
    read_lef $kit(tech_lef)
    foreach lef [kit_cell_lefs] { read_lef $lef }
    read_lef $::env(TOP_COLUMN_LEF)
    read_verilog $::env(TOP_NETLIST)
    link_design sic_top
}

# The layout is timed in mode func, with scan_en and test_mode free so that
# the scan enable tree is built and shift paths get hold repair as well.
set ::sdc_scan_free 1
if {[info exists ::env(STAGE_CLOCK_TREE)]} { set ::clock_tree_built 1 }
strict_queries
read_sdc $::env(TOP_SDC)

# Scan paths at the shift period
# With the test controls free, their paths and the gated partition scan
# outputs would be timed at the core period, which no mode asks for: in func
# they are held, in shift the period is 10 ns. Their setup is relaxed to the
# shift period here so that repair does not chase them; hold stays.
proc relax_scan_paths {} {
    set cycles [expr {int(10000.0 / [get_property [get_clocks core_clk] period])}]
    set_multicycle_path -setup $cycles -from [get_ports {scan_en test_mode scan_in[*]}]
    set_multicycle_path -hold [expr {$cycles - 1}] -from [get_ports {scan_en test_mode scan_in[*]}]
    set_multicycle_path -setup $cycles -to [get_ports {scan_out[*]}]
    set_multicycle_path -hold [expr {$cycles - 1}] -to [get_ports {scan_out[*]}]
}
relax_scan_paths

# Wire values
# Clock nets are estimated with M5's values, where they are routed, not
# with the platform's clock average.
source $kit(rc_script)
set_wire_rc -clock -layer M5

# Scan flops may be resized; synthesis kept them out only until the swap.
set_dont_use $kit(dont_use)
unset_dont_use SDF*

# Routing layers
# The top routes up to M7. A netlist has no tracks before the floorplan,
# which sets the layers itself. Clock trunks are held to M6 and M7: on M4
# they were up to 70 ps slower than placement had estimated, which spread
# the registers' arrivals from 15 ps after the tree to 80 ps at global
# route. Leaf nets are not held.
proc top_routing_layers {} {
    set_routing_layers -signal M2-M7 -clock M6-M7
}
if {[info exists ::env(STAGE_INPUT_DB)]} { top_routing_layers }
