# Timing of a routed sic_top on its extraction, in one mode, at the slow and
# fast corners

source $::env(FLOW_KIT)
source [file join [file dirname $::env(FLOW_KIT)] checks.tcl]
source [file join [file dirname $::env(FLOW_KIT)] top_paths.tcl]
set_thread_count $::env(TOOL_THREADS)

# Corners, each with its own copy of the extraction
define_corners slow fast
foreach library [kit_liberty SS] { read_liberty -corner slow $library }
read_liberty -corner slow $::env(TOP_COLUMN_LIB_SLOW)
foreach library [kit_liberty FF] { read_liberty -corner fast $library }
read_liberty -corner fast $::env(TOP_COLUMN_LIB_FAST)
read_db $::env(TIMING_DB)
foreach corner {slow fast} { read_spef -corner $corner $::env(TIMING_SPEF) }

# Constraints of the mode, on the built tree
set mode $::env(TIMING_MODE)
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
strict_queries
read_sdc $::env(TOP_SDC)

# Worst slack, failing endpoints and their total at one corner
proc corner_figures {corner side} {
    set worst [corner_slack $corner $side]
    set failing [find_timing_paths -corner $corner -path_delay $side -group_path_count 100000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max 0]
    set total 0.0
    foreach path $failing { set total [expr {$total + [get_property $path slack]}] }
    format "%8.1f  %6d  %9.1f" $worst [llength $failing] $total
}

# Worst slack of the paths through a group of ports
proc port_slack {ports corner side} {
    set worst ""
    set option [expr {[get_property [lindex $ports 0] direction] eq "input" ? "-from" : "-to"}]
    foreach path [find_timing_paths $option $ports -corner $corner -path_delay $side -group_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    expr {$worst eq "" ? "   none" : [format %7.1f $worst]}
}

set lines [list "sic_top, mode $mode: $::env(TIMING_DB)" "" \
    "check   corner     worst  failing  total (ps)"]
foreach {check corner side} {setup slow max setup fast max hold fast min hold slow min} {
    lappend lines [format "%-7s %-6s %s" $check $corner [corner_figures $corner $side]]
}

# Interfaces
lappend lines "" "interface        direction  setup slow  hold fast"
foreach {name pattern direction} {
    rx_ rx_* input   bs_ bs_* input   cx_ cx_* output
    dl_in dl_in* input   dl_out dl_out* output
    ahb_ ahb_* input   ahb_ ahb_* output
} {
    set ports [get_ports -filter "direction == $direction" $pattern]
    lappend lines [format "%-16s %-9s  %10s  %9s" $name $direction \
        [port_slack $ports slow max] [port_slack $ports fast min]]
}

set report $::env(TIMING_REPORT)
set channel [open $report.txt w]
puts $channel [join $lines \n]
puts $channel ""
close $channel
puts [join $lines \n]

# Paths
report_checks -path_delay max -group_path_count 3 -sort_by_slack -digits 1 -corner slow >> $report.txt
report_checks -path_delay min -group_path_count 3 -sort_by_slack -digits 1 -corner fast >> $report.txt
report_checks -path_delay max -to [get_ports dl_out*] -digits 1 -corner slow -fields {cap slew} >> $report.txt
report_path_table ${report}_failing.txt
report_check_types -max_slew -max_capacitance -violators -digits 1 > ${report}_electrical.txt
