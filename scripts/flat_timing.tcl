# Flat timing of sic_top with its eight partitions, one corner and mode a session
#   env: FLAT_CORNER (slow or fast), FLAT_MODE (func or shift), FLAT_REPORT (file),
#        FLOW_KIT, TOP_SDC, TOP_NETLIST, TOP_SPEF, COLUMN_NETLIST, COLUMN_SPEF,
#        optional FLAT_LATE_TOP_SPEF and FLAT_LATE_COLUMN_SPEF (late delays), FLAT_LABEL
#
# Both levels are read as their final netlists with their extracted
# parasitics, the partitions' under each instance's path, so that paths run
# through the partitions' own registers and trees. The session ends with 1
# on negative setup or hold slack, and on any file, net or clock that can't
# be read or timed.

proc flat_fail {message} {
    puts "FLAT TIMING FAIL: $message"
    exit 1
}

foreach name {FLAT_CORNER FLAT_MODE FLAT_REPORT FLOW_KIT TOP_SDC TOP_NETLIST TOP_SPEF COLUMN_NETLIST COLUMN_SPEF} {
    if {![info exists ::env($name)]} { flat_fail "$name is not set" }
}
set late [expr {[info exists ::env(FLAT_LATE_TOP_SPEF)] || [info exists ::env(FLAT_LATE_COLUMN_SPEF)]}]
set files {TOP_SDC TOP_NETLIST TOP_SPEF COLUMN_NETLIST COLUMN_SPEF}
if {$late} { lappend files FLAT_LATE_TOP_SPEF FLAT_LATE_COLUMN_SPEF }
foreach name $files {
    if {![info exists ::env($name)]} { flat_fail "$name is not set" }
    if {![file readable $::env($name)]} { flat_fail "$name: no file $::env($name)" }
}
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
if {![dict exists {slow SS fast FF} $corner]} { flat_fail "no corner $corner" }
source $::env(FLOW_KIT)
set_thread_count 4

# Cells of the corner and the SRAM
foreach library [kit_liberty [dict get {slow SS fast FF} $corner]] { read_liberty $library }
read_liberty $kit(sram_lib)

# Both levels as netlists, the top linked over the partition's own
read_verilog $::env(COLUMN_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design sic_top
set columns [get_cells -filter "ref_name == sic_column" *]
if {[llength $columns] != 8} { flat_fail "[llength $columns] instances of sic_column, expected 8" }

# Parasitics
# With late extractions given, the first pair times early delays only and
# the second late delays, as for a bound on crosstalk.
if {$late} {
    set readings [list -min $::env(TOP_SPEF) $::env(COLUMN_SPEF) -max $::env(FLAT_LATE_TOP_SPEF) $::env(FLAT_LATE_COLUMN_SPEF)]
} else {
    set readings [list {} $::env(TOP_SPEF) $::env(COLUMN_SPEF)]
}
foreach {side top_spef column_spef} $readings {
    read_spef {*}$side $top_spef
    foreach column $columns { read_spef {*}$side -path [get_full_name $column] $column_spef }
}
set label [expr {[info exists ::env(FLAT_LABEL)] ? ", $::env(FLAT_LABEL)" : ""}]
# A driver without parasitics counts only if its net has a load: outputs
# that drive nothing (a full adder's unused carry, say) have no wire.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed] || ![regexp {Found (\d+) partially} $annotation -> partial]} {
    puts $annotation
    flat_fail "no parasitic annotation report"
}
set open {}
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set pin [get_pins -quiet $name]
    if {![llength $pin]} { set pin [get_ports -quiet $name] }
    if {![llength $pin]} { flat_fail "unannotated driver $name not found" }
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} { lappend open $name }
}
puts "parasitics: $listed drivers without, [llength $open] of them with loads; $partial partly annotated"
if {[llength $open] || $partial > 0} {
    flat_fail "parasitics miss [llength $open] loaded drivers, such as [lindex $open 0], and $partial partly"
}

# Constraints of the mode, with the trees built
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]

# Reports
set channel [open $::env(FLAT_REPORT) w]
with_output_to_variable summary {
    report_worst_slack -max -digits 1
    report_tns -digits 1
    report_worst_slack -min -digits 1
}
puts $channel "flat timing of sic_top, corner $corner, mode $mode$label"
puts $channel "partitions: [llength $columns] from $::env(COLUMN_NETLIST)"
puts $channel $summary
with_output_to_variable paths {
    report_checks -path_delay max -group_path_count 5 -sort_by_slack -digits 1
    report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 1
}
puts $channel $paths

# Failing endpoints by register group, bus and copy indices folded
foreach side {max min} {
    set groups [dict create]
    foreach path [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 \
        -unique_paths_to_endpoint -slack_max 0] {
        set name [get_full_name [get_property $path endpoint]]
        regsub -all {\[[0-9]+\]} $name {[*]} group
        regsub {\$_[A-Z0-9_]+_(/[A-Z]+)?$} $group {} group
        regsub {^u_column[0-9]+/} $group {u_column*/} group
        set slack [get_property $path slack]
        if {[dict exists $groups $group]} {
            lassign [dict get $groups $group] count worst
            dict set groups $group [list [incr count] [expr {min($worst, $slack)}]]
        } else {
            dict set groups $group [list 1 $slack]
        }
    }
    puts $channel "failing endpoints ([dict get {max setup min hold} $side]) by group: [dict size $groups] groups"
    set rows {}
    dict for {group figures} $groups { lappend rows [list $group {*}$figures] }
    foreach row [lsort -real -index 2 $rows] {
        puts $channel [format "  %8.1f  %6d  %s" [lindex $row 2] [lindex $row 1] [lindex $row 0]]
    }
}
close $channel
puts $summary

if {![regexp {worst slack max (\S+)} $summary -> setup] || ![regexp {worst slack min (\S+)} $summary -> hold]} {
    flat_fail "no slack in the report"
}
if {$setup < 0 || $hold < 0} { flat_fail "corner $corner, mode $mode$label: setup $setup ps, hold $hold ps" }
puts "FLAT TIMING PASS: corner $corner, mode $mode$label: setup $setup ps, hold $hold ps"
