# Timing of the paths through the change's nets, in one mode, at the slow
# and fast corners

source $::env(FLOW_KIT)
source [file join [file dirname $::env(FLOW_KIT)] checks.tcl]
source [file join [file dirname $::env(FLOW_KIT)] top_paths.tcl]
set_thread_count $::env(TOOL_THREADS)

define_corners slow fast
foreach library [kit_liberty SS] { read_liberty -corner slow $library }
read_liberty -corner slow $::env(TOP_COLUMN_LIB_SLOW)
foreach library [kit_liberty FF] { read_liberty -corner fast $library }
read_liberty -corner fast $::env(TOP_COLUMN_LIB_FAST)
read_db $::env(TIMING_DB)
foreach corner {slow fast} { read_spef -corner $corner $::env(TIMING_SPEF) }
set ::SIGNOFF_MODE $::env(TIMING_MODE)
set ::clock_tree_built 1
strict_queries
read_sdc $::env(TOP_SDC)

# Groups of the change's nets
set groups {
    decode {eco_address_* eco_not_mask_address eco_decode_haddr5}
    mask {eco_write_mask eco_not_write_mask eco_in_reset eco_mask_next_*}
    read {eco_select_* eco_not_select_mask eco_read_* eco_reset_*}
    status {eco_flagged* eco_status_error}
}
set lines [list "paths through the change's nets, mode $::env(TIMING_MODE): $::env(TIMING_DB)" "" \
    [format "%-8s %6s %12s %12s %12s" group nets "setup slow" "hold fast" "hold slow"]]
set worst_setup ""
set worst_hold ""
dict for {group patterns} $groups {
    set nets [get_nets $patterns]
    if {![llength $nets]} { flow_fail "no net of the change matches $patterns" }
    set figures {}
    foreach {corner side} {slow max fast min slow min} {
        set paths [find_timing_paths -through $nets -corner $corner -path_delay $side -group_path_count 1 -sort_by_slack]
        if {![llength $paths]} { flow_fail "no timed path through the $group nets at the $corner corner" }
        set slack [get_property [lindex $paths 0] slack]
        lappend figures [format %12.1f $slack]
        if {$side eq "max" && ($worst_setup eq "" || $slack < $worst_setup)} { set worst_setup $slack }
        if {$side eq "min" && ($worst_hold eq "" || $slack < $worst_hold)} { set worst_hold $slack }
    }
    lappend lines [format "%-8s %6d %s" $group [llength $nets] [join $figures ""]]
}
lappend lines "" [format "worst setup %.1f ps, worst hold %.1f ps" $worst_setup $worst_hold]

set channel [open $::env(TIMING_REPORT).txt w]
puts $channel [join $lines \n]
puts $channel ""
foreach group {decode mask read status} {
    puts $channel "== $group"
    close $channel
    report_checks -through [get_nets [dict get $groups $group]] -path_delay max -corner slow -digits 1 >> $::env(TIMING_REPORT).txt
    report_checks -through [get_nets [dict get $groups $group]] -path_delay min -corner fast -digits 1 >> $::env(TIMING_REPORT).txt
    set channel [open $::env(TIMING_REPORT).txt a]
}
close $channel
puts [join $lines \n]
if {$worst_setup < 0 || $worst_hold < 0} { flow_fail "a path of the change fails" }
