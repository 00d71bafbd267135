# The top's side of every partition pin against its budget, slow corner, mode func
#   env: BUDGET_DB, BUDGET_SPEF, BUDGET_SDC, BUDGET_VIEW (the partition's slow view),
#        BUDGET_REPORT (output), FLOW_KIT; BUDGET_LISTED, optional: the listed
#        misses as PARTITION:GROUP words
#
# An input's figure is its latest arrival at the pin after the partition's
# mean register clock. An output's is what the top takes after the pin: the
# data path from the pin to its register, that register's setup time and the
# clock offset between the partition's mean and the capturing register, less
# the pessimism that their shared tree removes. So the two sides add up to
# the period less the setup uncertainty.

proc budget_fail {message} {
    puts "PIN BUDGETS FAIL: $message"
    exit 1
}
proc flow_fail {message} { budget_fail $message }

foreach name {BUDGET_DB BUDGET_SPEF BUDGET_SDC BUDGET_VIEW BUDGET_REPORT FLOW_KIT} {
    if {![info exists ::env($name)]} { budget_fail "$name is not set" }
}
foreach name {BUDGET_DB BUDGET_SPEF BUDGET_SDC BUDGET_VIEW FLOW_KIT} {
    if {![file readable $::env($name)]} { budget_fail "$name: no file $::env($name)" }
}
file delete -force $::env(BUDGET_REPORT)
set listed {}
if {[info exists ::env(BUDGET_LISTED)]} { set listed $::env(BUDGET_LISTED) }
foreach entry $listed {
    if {![regexp {^u_column[0-7]:(rx|bs|cfg|rst_n|cx|st)$} $entry]} { budget_fail "listed miss $entry is not PARTITION:GROUP" }
}
source $::env(FLOW_KIT)
source flow/sic_top/clock_report.tcl
set_thread_count 4

# Slow corner views and the layout
define_corners slow
proc budget_read {args} {
    if {[catch {uplevel 1 $args} message]} { budget_fail "[lindex $args 0] [lindex $args end]: $message" }
}
foreach library [kit_liberty SS] { budget_read read_liberty -corner slow $library }
budget_read read_liberty -corner slow $::env(BUDGET_VIEW)
budget_read read_db $::env(BUDGET_DB)
budget_read read_spef $::env(BUDGET_SPEF)

# Every loaded driver annotated
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] || ![regexp {Found (\d+) partially} $annotation -> partial]} {
    budget_fail "no parasitic annotation report"
}
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set pin [get_pins -quiet $name]
    if {![llength $pin]} { set pin [get_ports -quiet $name] }
    if {![llength $pin]} { budget_fail "unannotated driver $name not found" }
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        budget_fail "driver $name has loads and no parasitics"
    }
}
if {$partial > 0} { budget_fail "$partial drivers partly annotated" }

# Mode func with the tree built
# The SPEF is read again after the SDC, because a load set once timing has
# run is only taken up by the next parasitics read.
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
budget_read read_sdc $::env(BUDGET_SDC)
set_propagated_clock [all_clocks]
budget_read read_spef $::env(BUDGET_SPEF)

set period [get_property [get_clocks core_clk] period]
set share 0.35
set budget [expr {$share * $period}]
set columns [lsort -dictionary [lmap cell [get_cells -filter "ref_name == sic_column" *] { get_full_name $cell }]]
if {[llength $columns] != 8} { budget_fail "[llength $columns] instances of sic_column, expected 8" }

# Partition register clock
# The partition's registers are clocked at its pin's arrival, midway
# between early and late, plus the midpoint of its view's insertion delay
# at that pin's slew, as the tree balances them.
set mean [dict create]
foreach column $columns {
    set clock_pin [get_pins $column/core_clk]
    set slew [get_property $clock_pin slew_max_rise]
    if {![string is double -strict $slew]} { budget_fail "$column: no clock slew" }
    lassign [view_insertion $::env(BUDGET_VIEW) core_clk $slew] early late
    dict set mean $column [expr {[pin_clock_arrival $column/core_clk core_clk slow] + ($early + $late) / 2}]
}

# Pins that carry nothing: an output that the top leaves unread (the
# merge takes sos from u_column0 alone) or an input tied to a constant.
# They have no path and are counted apart.
proc pin_idle {pin direction} {
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net]} { return 1 }
    if {$direction eq "output"} {
        return [expr {![llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
            && ![llength [get_ports -quiet -of_objects $net]]}]
    }
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] != 1} { return 0 }
    string match TIE* [get_property [get_cells -of_objects $drivers] ref_name]
}

# Worst path of a pin
proc pin_path {pin direction} {
    set option [expr {$direction eq "input" ? "-to" : "-through"}]
    set ends [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1 $option $pin]
    if {![llength $ends] && [pin_idle $pin $direction]} { return "" }
    if {[llength $ends] != 1} { budget_fail "[get_full_name $pin]: [llength $ends] constrained paths" }
    set end [lindex $ends 0]
    if {[$end is_unconstrained] || ![string is double -strict [get_property $end slack]]} {
        budget_fail "[get_full_name $pin]: no constrained path"
    }
    return $end
}

proc pin_arrival {end pin} {
    set name [get_full_name $pin]
    foreach point [get_property $end points] {
        if {[get_full_name [get_property $point pin]] eq $name} { return [get_property $point arrival] }
    }
    budget_fail "$name is not on its own worst path"
}

# Groups of every partition
set groups {rx input bs input cfg input rst_n input cx output st output}
set rows {}
set misses {}
set met_listed {}
set pins_timed 0
set idle_pins {}
foreach column $columns {
    set column_mean [dict get $mean $column]
    foreach {group direction} $groups {
        set pins [get_pins -quiet -filter "direction == $direction" $column/$group*]
        if {![llength $pins]} { budget_fail "$column: no $direction pins $group*" }
        set worst ""
        set idle 0
        foreach pin $pins {
            set end [pin_path $pin $direction]
            if {$end eq ""} {
                incr idle
                lappend idle_pins [get_full_name $pin]
                continue
            }
            set arrival [pin_arrival $end $pin]
            if {$direction eq "input"} {
                set figure [expr {$arrival - $column_mean}]
                set register [get_full_name [get_property $end startpoint]]
                set wire [expr {$arrival - [get_property [lindex [get_property $end points] 0] arrival]}]
            } else {
                if {![$end is_check] && ![$end is_output_delay]} { budget_fail "[get_full_name $pin]: path ends on neither a check nor a port" }
                set data [expr {[get_property $end arrival] - $arrival}]
                set latency [expr {([$end target_clk_arrival] - [$end target_clk_time]) * 1e12}]
                set setup [expr {[$end margin] * 1e12}]
                set crpr [expr {[$end crpr] * 1e12}]
                set figure [expr {$data + $setup + $column_mean - $latency - $crpr}]
                set register [get_full_name [get_property $end endpoint]]
                set wire $data
            }
            incr pins_timed
            if {$worst eq "" || $figure > [lindex $worst 0]} {
                set worst [list $figure [get_full_name $pin] $register $wire]
            }
        }
        if {$worst eq ""} { budget_fail "$column: every $group pin idle" }
        lassign $worst figure pin register wire
        set key $column:$group
        if {$figure <= $budget} {
            set verdict PASS
            if {$key in $listed} { lappend met_listed $key }
        } elseif {$key in $listed} {
            set verdict "LISTED MISS"
        } else {
            set verdict FAIL
            lappend misses $key
        }
        lappend rows [list $column $group [expr {[llength $pins] - $idle}] $figure $wire $verdict $pin $register]
    }
}

# Report
set lines {}
lappend lines "top's side of the partition pins, slow corner, mode func"
lappend lines "layout $::env(BUDGET_DB)" "parasitics $::env(BUDGET_SPEF)" "constraints $::env(BUDGET_SDC)" "view $::env(BUDGET_VIEW)"
lappend lines [format "core_clk period %.2f ps, budget %.0f%% = %.1f ps" $period [expr {$share * 100}] $budget]
lappend lines "$pins_timed pins timed, [llength $idle_pins] unread or tied: [expr {[llength $idle_pins] ? $idle_pins : {none}}]"
lappend lines "listed misses: [expr {[llength $listed] ? $listed : {none}}]" ""
foreach column $columns {
    lappend lines [format "%-10s register clock %.1f ps" $column [dict get $mean $column]]
}
lappend lines ""
set format "%-10s %-6s %5s %8s %8s %8s  %-12s %-28s %s"
lappend lines [format $format partition group pins "top (ps)" "path" margin verdict "worst pin" register]
foreach row $rows {
    lassign $row column group count figure wire verdict pin register
    lappend lines [format $format $column $group $count [format %.1f $figure] [format %.1f $wire] \
        [format %+.1f [expr {$budget - $figure}]] $verdict [lindex [split $pin /] end] $register]
}
lappend lines ""
set status 0
if {[llength $misses]} {
    lappend lines "PIN BUDGETS FAIL: [llength $misses] groups over [format %.1f $budget] ps: $misses"
    set status 1
}
if {[llength $met_listed]} {
    lappend lines "PIN BUDGETS FAIL: listed misses now within the budget, so the list is stale: $met_listed"
    set status 1
}
if {!$status} {
    set kept [expr {[llength $listed] ? " but the listed misses $listed" : ""}]
    lappend lines "PIN BUDGETS PASS: every group within [format %.1f $budget] ps$kept"
}
set channel [open $::env(BUDGET_REPORT) w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
exit $status
