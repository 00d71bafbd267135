# Views, design and constraints of sic_top, read at the start of every stage

source $::env(FLOW_KIT)
source [file join [file dirname $::env(FLOW_KIT)] checks.tcl]
set_thread_count $::env(TOOL_THREADS)

# Slow corner: the kit's cells and the partition's slow view
read_liberty [kit_liberty SS]
read_liberty $::env(TOP_COLUMN_LIB_SLOW)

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
strict_queries
read_sdc $::env(TOP_SDC)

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
# which sets the layers itself.
proc top_routing_layers {} {
    set_routing_layers -signal M2-M7 -clock M4-M7
}
if {[info exists ::env(STAGE_INPUT_DB)]} { top_routing_layers }
