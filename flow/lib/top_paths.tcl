# A table of the worst late path to each failing endpoint, for the RTL's
# owners: slack, ends, logic depth, buffers and wire length

# Wire length of a path is the sum of its nets' bounding boxes (half
# perimeter); distance is the straight x plus y from start to end.
proc report_path_table {file {count 50}} {
    set block [ord::get_db_block]
    set ends [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 \
        -unique_paths_to_endpoint -sort_by_slack -slack_max 0]
    set rows {}
    foreach end $ends {
        set logic 0
        set buffers 0
        set wire 0.0
        set nets {}
        set cells {}
        foreach point [get_property $end points] {
            set pin [get_property $point pin]
            set net [get_nets -quiet -of_objects $pin]
            if {[llength $net] && [get_full_name $net] ni $nets} { lappend nets [get_full_name $net] }
            set inst [get_cells -quiet -of_objects $pin]
            if {![llength $inst] || [get_full_name $inst] in $cells} continue
            lappend cells [get_full_name $inst]
            set cell [get_property $inst liberty_cell]
            if {$cell in {"" NULL} || [get_property $cell is_macro] || [get_property $cell is_sequential]} continue
            if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} { incr buffers } else { incr logic }
        }
        foreach name $nets {
            set box [[$block findNet $name] getTermBBox]
            set wire [expr {$wire + [ord::dbu_to_microns [expr {[$box dx] + [$box dy]}]]}]
        }
        set start [get_full_name [get_property $end startpoint]]
        set stop [get_full_name [get_property $end endpoint]]
        lappend rows [format "%8.1f  %5d  %7d  %9.0f  %9.0f  %s  ->  %s" [get_property $end slack] \
            $logic $buffers $wire [path_distance $start $stop] $start $stop]
    }
    set channel [open $file w]
    puts $channel "Worst late path to each failing endpoint; depth counts the logic cells between"
    puts $channel "its ends, buffers and inverters apart."
    puts $channel ""
    puts $channel "   slack  depth  buffers  wire (um)  dist (um)  start  ->  end"
    foreach row $rows { puts $channel $row }
    close $channel
    return [llength $rows]
}

# Straight distance between two pins or ports, in microns
proc path_distance {from to} {
    set points {}
    foreach name [list $from $to] {
        set block [ord::get_db_block]
        set bterm [$block findBTerm $name]
        if {$bterm ne "NULL"} {
            set box [$bterm getBBox]
        } else {
            set iterm [$block findITerm $name]
            set box [[$iterm getInst] getBBox]
        }
        lappend points [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lassign $points x0 y0 x1 y1
    ord::dbu_to_microns [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
}

# Worst slack at one corner, in ps: side max for setup, min for hold.
# report_worst_slack does not take a corner, and after one extraction in a
# session of two corners its figure is not the slow corner's.
proc corner_slack {corner side} {
    set worst {}
    foreach path [find_timing_paths -corner $corner -path_delay $side -group_path_count 1 -sort_by_slack] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    if {$worst eq ""} { flow_fail "no timed path at corner $corner ($side)" }
    return $worst
}

# Summary of a stage: setup at both corners, hold at both, area
proc stage_summary {file {extra {}}} {
    set lines $extra
    foreach corner {slow fast} {
        lappend lines [format "setup slack %s %.1f" $corner [corner_slack $corner max]]
    }
    foreach corner {fast slow} {
        lappend lines [format "hold slack %s %.1f" $corner [corner_slack $corner min]]
    }
    with_output_to_variable area { report_design_area }
    lappend lines [string trim $area]
    set channel [open $file w]
    puts $channel [join $lines \n]
    close $channel
    puts [join $lines \n]
    return [join $lines \n]
}
