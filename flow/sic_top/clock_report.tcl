# Clock arrival of the top's registers against the partitions' registers
#
# A partition's registers are clocked at the arrival at its clock pin plus
# the insertion delay that its timing view states (min_clock_tree_path and
# max_clock_tree_path, midway taken, at the slew of the first partition's
# clock pin). The report gives, at each corner,
# the spread of the top's own registers and each partition's offset from
# their mean.

# {min max} insertion delay of a view's clock pin for a rising edge of the
# given slew, in the view's ps: its min_clock_tree_path and
# max_clock_tree_path tables, read between their slew points
proc view_insertion {liberty pin slew} {
    set channel [open $liberty]
    set text [read $channel]
    close $channel
    set start [string first "pin(\"$pin\")" $text]
    if {$start < 0} { flow_fail "$liberty has no pin $pin" }
    set found {}
    foreach kind {min max} {
        set at [string first "timing_type : ${kind}_clock_tree_path" $text $start]
        if {$at < 0 || ![regexp -start $at {cell_rise\((\w+)\) \{\s*values\("([^"]+)"\)} $text -> template values]} {
            flow_fail "$liberty states no ${kind}_clock_tree_path on $pin"
        }
        set values [split $values ,]
        set points {0}
        if {$template ne "scalar"} {
            set at [string first "lu_table_template($template)" $text]
            if {$at < 0 || ![regexp -start $at {index_1\("([^"]+)"\)} $text -> points]} {
                flow_fail "$liberty has no template $template"
            }
            set points [split $points ,]
        }
        set value [lindex $values 0]
        for {set k 1} {$k < [llength $points]} {incr k} {
            set low [lindex $points [expr {$k - 1}]]
            set high [lindex $points $k]
            if {$slew > $high && $k < [llength $points] - 1} continue
            set share [expr {min(1.0, max(0.0, ($slew - $low) / ($high - $low)))}]
            set value [expr {[lindex $values [expr {$k - 1}]] + $share * ([lindex $values $k] - [lindex $values [expr {$k - 1}]])}]
            break
        }
        lappend found [format %.1f $value]
    }
    return $found
}

# Arrival of a rising clock edge at a pin, midway between early and late
proc pin_clock_arrival {pin clock corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        flow_fail "no rising arrival of $clock at $pin in:\n$text"
    }
    expr {($early + $late) / 2}
}

proc report_clock_arrivals {file} {
    set block [ord::get_db_block]
    set views [dict create slow $::env(TOP_COLUMN_LIB_SLOW) fast $::env(TOP_COLUMN_LIB_FAST)]
    set lines {}
    set columns [lsort -dictionary [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]} }]]
    set slew [get_property [get_pins [lindex $columns 0]/core_clk] slew_max_rise]
    foreach corner {slow fast} {
        set insertion [view_insertion [dict get $views $corner] core_clk $slew]
        set delay [expr {([lindex $insertion 0] + [lindex $insertion 1]) / 2}]
        lappend lines "corner $corner: partition insertion delay [format %.1f $delay] ps (view: min and max $insertion at [format %.1f $slew] ps of slew)"
        foreach clock {core_clk hclk} {
            set times {}
            foreach pin [all_registers -clock $clock -clock_pins] {
                set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
                if {[[$inst getMaster] isBlock]} continue
                lappend times [pin_clock_arrival [get_full_name $pin] $clock $corner]
            }
            if {![llength $times]} { flow_fail "$clock reaches no register" }
            set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
            set low [tcl::mathfunc::min {*}$times]
            set high [tcl::mathfunc::max {*}$times]
            lappend lines [format "  %-8s %5d registers  mean %6.1f  min %6.1f  max %6.1f  spread %5.1f ps" \
                $clock [llength $times] $mean $low $high [expr {$high - $low}]]
            if {$clock ne "core_clk"} continue
            foreach inst $columns {
                set arrival [pin_clock_arrival $inst/core_clk core_clk $corner]
                lappend lines [format "  %-10s pin %6.1f  registers %6.1f  from the top's mean %+6.1f ps" \
                    $inst $arrival [expr {$arrival + $delay}] [expr {$arrival + $delay - $mean}]]
            }
        }
    }
    set channel [open $file w]
    puts $channel [join $lines \n]
    close $channel
    puts [join $lines \n]
}
