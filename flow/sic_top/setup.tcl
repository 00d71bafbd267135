# Views, design and constraints of sic_top, read at the start of every stage

source $::env(FLOW_KIT)
source [file join [file dirname $::env(FLOW_KIT)] checks.tcl]
source tools/pnr_hooks.tcl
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

# Partition pin budgets
# Where pin_budget_share is set, every partition pin path gets a maximum
# delay that holds the top's side of the pin to that share of the period,
# counted from the partition's mean register clock as the budget is. The
# whole path often meets with room to spare because the partition's own
# side is short, and repair would then leave a long pin wire on slow
# buffers. The delay is worked out from the pin's present path, so that the
# top's own part of it is what repair must bring within the budget.
if {![info exists pin_budget_share]} { set pin_budget_share 0 }
proc hold_partition_budgets {share} {
    source [file join [file dirname $::env(FLOW_KIT)] .. sic_top clock_report.tcl]
    set period [get_property [get_clocks core_clk] period]
    set budget [expr {$share * $period}]
    set block [ord::get_db_block]
    set columns [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]} }]

    # A pin held earlier in the session is timed against its own delay, not
    # the period: the query's slack is taken back to the period's.
    global partition_budget_delay
    set held {}
    foreach column $columns {
        set slew [get_property [get_pins $column/core_clk] slew_max_rise]
        lassign [view_insertion $::env(TOP_COLUMN_LIB_SLOW) core_clk $slew] early late
        set mean [expr {[pin_clock_arrival $column/core_clk core_clk slow] + ($early + $late) / 2}]
        foreach pin [get_pins -quiet [list $column/rx_* $column/bs_* $column/cfg_* $column/rst_n $column/cx_* $column/st_*]] {
            set input [expr {[get_property $pin direction] eq "input"}]
            set option [expr {$input ? "-to" : "-through"}]
            set ends [find_timing_paths -path_delay max -corner slow -group_path_count 1 -endpoint_path_count 1 $option $pin]
            if {![llength $ends]} continue
            set end [lindex $ends 0]
            set arrival ""
            set name [get_full_name $pin]
            foreach point [get_property $end points] {
                if {[get_full_name [get_property $point pin]] eq $name} { set arrival [get_property $point arrival] }
            }
            if {$arrival eq ""} { flow_fail "[get_full_name $pin] is not on its own worst path" }
            set slack [get_property $end slack]
            if {[info exists partition_budget_delay($name)]} {
                set slack [expr {$slack - $partition_budget_delay($name) + $period}]
            }
            if {$input} {
                set top [expr {$arrival - $mean}]
            } else {
                set latency [expr {([$end target_clk_arrival] - [$end target_clk_time]) * 1e12}]
                set top [expr {[get_property $end arrival] - $arrival + [$end margin] * 1e12 + $mean - $latency - [$end crpr] * 1e12}]
            }
            lappend held $option $pin [expr {$period + $budget - $top - $slack}]
        }
    }

    # Each exception clears the timing, so they go in after every query.
    foreach {option pin delay} $held {
        set_max_delay $option $pin $delay
        set partition_budget_delay([get_full_name $pin]) $delay
    }
    puts [format "partition pins held to %.1f ps on the top's side: %d" $budget [expr {[llength $held] / 3}]]
}

# Wire values
# Clock nets are estimated with M5's values, where they are routed, not
# with the platform's clock average. Signal nets are estimated with the
# mean of M4 and M6 across the spine and of M5 and M7 along it (16 ohm/um),
# the layers of the spine's long wires. With the platform's signal average
# (32 ohm/um) placement repeated wires that global routing then found to
# need fewer repeaters.
source $kit(rc_script)
set_wire_rc -clock -layer M5
set_wire_rc -signal -layers {M4 M5 M6 M7}

# Repair answers the SDC's and Liberty's limits only, not the router's own
# crosstalk cure, which buffered 7,311 spine nets at global route.
skip_noise_cures

if {$pin_budget_share > 0 && [info exists ::env(STAGE_INPUT_DB)]} { hold_partition_budgets $pin_budget_share }

# Scan flops may be resized; synthesis kept them out only until the swap.
set_dont_use $kit(dont_use)
unset_dont_use SDF*

# Hold repair with the kit's delay cells
# The kit's bar on *xp* sizes also keeps out the hold cells HB1xp67 to
# HB4xp67, which give up to 65 ps at the slow corner in one cell, where
# BUFx2 gives 26. They are freed for hold repair alone, so that setup
# repair never picks a slow cell.
# hold_cell_sizes narrows the choice where it is set.
if {![info exists hold_cell_sizes]} { set hold_cell_sizes {1 2 3 4} }
set hold_cells [lmap size $hold_cell_sizes { string cat HB ${size}xp67_ASAP7_75t_* }]
proc repair_hold_with_delay_cells {margin} {
    global hold_cells
    unset_dont_use $hold_cells
    repair_timing -hold -hold_margin $margin
    set_dont_use $hold_cells
}

# Routing layers
# The top routes up to M7. A netlist has no tracks before the floorplan,
# which sets the layers itself. Clock trunks are held to M6 and M7: on M4
# they were up to 70 ps slower than placement had estimated, which spread
# the registers' arrivals from 15 ps after the tree to 80 ps at global
# route. Leaf nets are not held.
proc top_routing_layers {} {
    set_routing_layers -signal M2-M7 -clock M6-M7
}

# Long nets of the spine
# A placed signal net whose pins span more than 300 um is held to M4 and M5
# so that it never drops to M2 or M3, which have twice their resistance;
# the repeaters that repair puts on it inherit the layers. Clock nets and
# distribution nets of more than 16 pins (scan enable, resets) are left
# free, since their trees would carry the layers down to every leaf pin.
# M6 and M7 are left to the router and the clock trunks: long nets held
# there from 100 um on turned the trunks aside and spread the registers'
# arrivals by 100 ps, and from 400 um on they left detailed routing with
# 128,028 markers.
proc hold_long_nets {span} {
    set block [ord::get_db_block]
    set reach [ord::microns_to_dbu $span]
    set nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} continue
        set pins [expr {[$net getITermCount] + [$net getBTermCount]}]
        if {$pins < 2 || $pins > 16} continue
        set box [$net getTermBBox]
        if {[$box dx] + [$box dy] <= $reach} continue
        set free 0
        foreach iterm [$net getITerms] {
            set pin [$iterm getMTerm]
            if {![[$iterm getInst] isPlaced] || [$pin getSigType] eq "CLOCK" || [$pin getName] in {CLK core_clk}} {
                set free 1
                break
            }
        }
        if {!$free} { lappend nets $net }
    }
    if {[llength $nets]} { hold_net_layers M4-M5 [lmap net $nets { sta::find_net [$net getName] }] }
    return [llength $nets]
}

# Port nets across a channel
# A pin at the die's edge in a channel between partitions is joined to its
# port buffer at the spine by a wire of up to 180 um, since the channels
# hold no rows. Such a wire on M5, among the channel's other port nets, gave
# sign-off a slew of 397 ps at the buffer against the limit of 320 ps. The
# nets between a pin and its one cell that span more than the given length
# are held to M6 and M7, which have about half M5's resistance, at twice the
# usual spacing, which takes most of the coupling off them. A taller
# partition lengthens the channel, and port_net_width then widens them.
#
# The rule's layers and values are given as separate items of one list
# ({M6 0.064 M7 0.064}) only where port_rule_pairs is set. Given as
# M6:0.064, the router reads each value as the name of a layer (ODB-1009,
# ODB-1002) and makes the rule with neither its spacing nor its width: the
# nets then run at the least spacing and width. The released tops were
# built so and keep that default; their layouts passed sign-off as built.
proc hold_port_nets {span} {
    set block [ord::get_db_block]
    set reach [ord::microns_to_dbu $span]
    set nets {}
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        if {[$net getITermCount] != 1} continue
        if {![[[lindex [$net getITerms] 0] getInst] isPlaced]} continue
        set box [$net getTermBBox]
        if {[$box dx] + [$box dy] <= $reach} continue
        lappend nets $net
    }
    if {![llength $nets]} { return 0 }
    hold_net_layers M6-M7 [lmap net $nets { sta::find_net [$net getName] }]
    if {[$block findNonDefaultRule port_spacing] eq "NULL"} {
        if {$::port_rule_pairs} {
            create_ndr -name port_spacing -spacing {M6 0.064 M7 0.064} -width [list M6 $::port_net_width M7 $::port_net_width]
        } else {
            create_ndr -name port_spacing -spacing {M6:0.064 M7:0.064} -width [list M6:$::port_net_width M7:$::port_net_width]
        }
    }
    foreach net $nets { assign_ndr -ndr port_spacing -net [$net getName] }
    return [llength $nets]
}
set long_net_span 300
set port_net_span 120
if {![info exists port_net_width]} { set port_net_width 0.032 }
if {![info exists port_rule_pairs]} { set port_rule_pairs 0 }
if {[info exists ::env(STAGE_INPUT_DB)]} {
    top_routing_layers
    hold_long_nets $long_net_span
    hold_port_nets $port_net_span
}
