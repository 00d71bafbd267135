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
if {[info exists ::env(TREE_SETUP_MARGIN)]} { set setup_margin $::env(TREE_SETUP_MARGIN) }
if {[info exists tree_setup_margin]} { set setup_margin $tree_setup_margin }
set tree_buffers [lmap size {4 8 12 16f} { expr {"BUFx${size}_ASAP7_75t_L"} }]

# A slew limit at the registers' clock pins, where tree_sink_slew is set.
# The tree builder aims at 4/5 of it on its placement estimate, and so
# splits a clock gate's registers under leaf buffers where they lie far
# apart. Without it, the gate's output drives its registers directly up to
# the tree's slew aim on that estimate, which the routed wires can exceed.
set tree_options {}
if {[info exists tree_sink_slew]} { lappend tree_options -max_sink_slew $tree_sink_slew }

# Trees
# core_clk comes up the middle channel of the south row from its pin and is
# balanced over the spine's registers and the partitions' clock pins, each
# pin counted with the insertion delay of the partition's timing view. hclk
# reaches only the register block.
estimate_parasitics -placement
clock_tree_synthesis -buf_list $tree_buffers -root_buf BUFx16f_ASAP7_75t_L \
    -max_skew $max_skew -max_slew $max_slew {*}$tree_options
set_propagated_clock [all_clocks]
keep_regions_to_registers
detailed_placement

# Partition clock pins against the top's registers
# The tree builder places a partition's clock pin as if its latest register
# (the view's max_clock_tree_path) were its only sink, but the partition's
# registers are clocked near the middle of the view's range. Left so, the
# partitions were clocked 15 to 30 ps before the merge registers that take
# their outputs, and hold repair padded those paths. Each partition pin that
# is early against the top's mean at the fast corner, where hold is
# repaired, is given clock buffers in front of it until it is not.
set column_delay_buffer BUFx4_ASAP7_75t_L
set column_early_limit 6
set column_delay_buffers_max 3

proc top_register_mean {corner} {
    set block [ord::get_db_block]
    set times {}
    foreach pin [all_registers -clock core_clk -clock_pins] {
        set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
        if {[[$inst getMaster] isBlock]} continue
        lappend times [pin_clock_arrival [get_full_name $pin] core_clk $corner]
    }
    expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

proc column_offset {column insertion mean} {
    expr {[pin_clock_arrival $column/core_clk core_clk fast] + $insertion - $mean}
}

estimate_parasitics -placement
set block [ord::get_db_block]
set columns [lsort -dictionary [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]} }]]
set slew [get_property [get_pins [lindex $columns 0]/core_clk] slew_max_rise]
set insertion [tcl::mathop::+ {*}[view_insertion $::env(TOP_COLUMN_LIB_FAST) core_clk $slew]]
set insertion [expr {$insertion / 2}]
set mean [top_register_mean fast]
foreach column $columns {
    set before [column_offset $column $insertion $mean]
    set offset $before
    set added 0
    while {$offset < -$column_early_limit && $added < $column_delay_buffers_max} {
        insert_buffer -buffer_cell $column_delay_buffer -load_pins [get_pins $column/core_clk] \
            -buffer_name clkbuf_column_delay -net_name clknet_column_delay
        estimate_parasitics -placement
        set offset [column_offset $column $insertion $mean]
        incr added
    }
    puts [format "cts: %s clock %+.1f ps from the top's mean at the fast corner, %d buffers added, now %+.1f ps" \
        $column $before $added $offset]
}
keep_regions_to_registers
detailed_placement

# Scan chains in clock-leaf order
# Placement stitched the chains by location before the tree existed, so
# that neighbours in a chain often hang on different leaf buffers, and at
# the fast corner the skew between leaves made most scan links need hold
# padding. Each chain is stitched again leaf by leaf: the leaves follow the
# old order of their first flops, and the flops of one leaf keep theirs.
# Buffers that served only a scan link go with it. The chain list is
# written anew in the new order.
proc leaf_order {order} {
    set leaves [dict create]
    foreach inst $order {
        dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
    }
    concat {*}[dict values $leaves]
}

# A chain's flops in their stitched order, followed from its scan input
# through buffers and inverter pairs to the gate at its scan output. The
# database is read, not the chain list, which this stage rewrites and a
# rerun would find changed.
proc chain_order {chain} {
    set block [ord::get_db_block]
    set gate [$block findInst scan_out_gate_$chain]
    set nets [list [[$block findBTerm scan_in\[$chain\]] getNet]]
    set order {}
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {$inst eq $gate} continue
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend order $inst
                lappend nets [[$inst findITerm QN] getNet]
            } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
    }
    return $order
}

proc restitch_chain {chain length} {
    set block [ord::get_db_block]
    set order [chain_order $chain]
    if {[llength [lsort -unique $order]] != $length} {
        flow_fail "chain $chain: [llength $order] flops followed from its scan input, $length stitched"
    }
    set previous [[[lindex $order 0] findITerm SI] getNet]
    set tail [[[lindex $order end] findITerm QN] getNet]
    set gate [$block findInst scan_out_gate_$chain]
    set order [leaf_order $order]
    if {[string match *_sync.stage1* [[lindex $order end] getName]]} {
        set order [linsert [lrange $order 0 end-1] end-1 [lindex $order end]]
    }
    foreach inst $order {
        set pin [$inst findITerm SI]
        $pin disconnect
        $pin connect $previous
        set previous [[$inst findITerm QN] getNet]
    }

    # Repair may have swapped the gate's inputs: the one on the old tail moves.
    foreach pin [$gate getITerms] {
        if {[$pin isInputSignal] && [$pin getNet] eq $tail} {
            $pin disconnect
            $pin connect $previous
        }
    }
    return $order
}

proc remove_idle_buffers {} {
    set block [ord::get_db_block]
    set removed 0
    set found 1
    while {$found} {
        set found 0
        foreach inst [$block getInsts] {
            if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
            set net [[$inst findITerm Y] getNet]
            if {$net eq "NULL" || [llength [$net getBTerms]]} continue
            if {[llength [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]]} continue
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            incr removed
            set found 1
        }
    }
    return $removed
}

set lengths [dict create]
set channel [open $::env(TOP_CHAINS)]
foreach line [split [read $channel] \n] {
    if {[regexp {^chain (\d+) \S+ \S+ (\d+)} $line -> chain length]} { dict set lengths $chain $length }
}
close $channel
set channel [open $::env(TOP_CHAINS) w]
dict for {chain length} $lengths {
    set order [restitch_chain $chain $length]
    puts $channel "chain $chain scan_in\[$chain\] scan_out\[$chain\] [llength $order]"
    foreach inst $order { puts $channel "  [$inst getName]" }
}
close $channel
puts "cts: chains stitched in leaf order, [remove_idle_buffers] idle buffers removed"
keep_regions_to_registers
detailed_placement

# Port budgets now count from the registers' mean arrival.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
relax_scan_paths
estimate_parasitics -placement
if {$pin_budget_share > 0} { hold_partition_budgets $pin_budget_share }
set reports $::env(TOP_REPORTS)
report_clock_arrivals $reports/5_cts_clock.txt
stage_summary $reports/5_cts_before_repair.txt

# Buffers of the repairs before the tree
# They were sized for ideal clocks, and setup repair below kept or took out
# a share of them that swung by thousands of cells between like builds once
# the spares were in. They go, and the repair builds the spine's repeaters
# again against the tree. An empty list must not reach remove_buffers, which
# would strip every buffer, the tree too.
set placed_buffers {}
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[regexp {^(rebuffer|split|load_slew|max_length|max_cap|wire|fanout)[0-9]+$} $name]
        && [string match BUF* [[$inst getMaster] getName]]} {
        lappend placed_buffers $name
    }
}
if {[llength $placed_buffers]} { remove_buffers {*}$placed_buffers }
puts "placement repair buffers removed: [llength $placed_buffers]"
estimate_parasitics -placement
repair_design

# Repair
# Setup is worst at the slow corner and hold at the fast one; the scan
# links between neighbouring flops need most of the hold padding. The
# setup repair leaves out its last steps, which would move clock cells and
# spend the skew that the scan links depend on.
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
repair_hold_with_delay_cells $hold_margin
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
