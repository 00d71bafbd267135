# Views, design and constraints of sic_top, read at the start of every stage

source $::env(FLOW_KIT)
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
# the shift paths get hold repair as well.
set sdc_scan_free 1
read_sdc $::env(TOP_SDC)

source $kit(rc_script)
set_dont_use $kit(dont_use)
