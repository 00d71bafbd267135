# Checks that stop a stage: constraints, supplies and macros

proc flow_fail {message} {
    puts "FLOW FAIL: $message"
    exit 1
}

# Every endpoint timed and every port given a delay; constants aside.
# Before stitching, open scan inputs may be let pass with allow_open_scan.
proc check_constraints {{allow_open_scan 0}} {
    with_output_to_variable report { check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock -loops }
    set faults {}
    set block [ord::get_db_block]
    foreach line [split $report \n] {
        if {[string match Warning:* $line] || [string match {\[WARNING *} $line]} continue
        set object [string trim $line]
        if {$object eq ""} continue
        if {$allow_open_scan && [regexp {^(.*)/SI$} $object -> name]} {
            set inst [$block findInst $name]
            if {$inst ne "NULL" && [[$inst findITerm SI] getNet] eq "NULL"} continue
        }
        lappend faults $object
    }
    if {[llength $faults]} {
        puts $report
        flow_fail "check_setup: [llength $faults] unconstrained, undelayed or unclocked objects, first [lindex $faults 0]"
    }
}

# Every supply pin of every instance on its net, and each grid whole. Until
# cells are legal, the grid is checked without them (-floorplanning).
proc check_supplies {{legal 1}} {
    set open {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
            if {[$iterm getNet] eq "NULL"} { lappend open [$inst getName]/[[$iterm getMTerm] getName] }
        }
    }
    if {[llength $open]} { flow_fail "[llength $open] supply pins unconnected, first [lindex $open 0]" }
    foreach net {VDD VSS} {
        set options [expr {$legal ? {} : {-floorplanning}}]
        if {[catch {check_power_grid -net $net {*}$options} message]} { flow_fail "grid of $net: $message" }
    }
}

# Macros placed, fixed, inside the core, apart from each other and in the
# orientations given.
proc check_macros {orientations} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { flow_fail "$name is not fixed" }
        if {[$inst getOrient] ni $orientations} { flow_fail "$name stands [$inst getOrient]" }
        set box [$inst getBBox]
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            flow_fail "$name leaves the core"
        }
        foreach {other xl yl xh yh} $boxes {
            if {[$box xMin] < $xh && [$box xMax] > $xl && [$box yMin] < $yh && [$box yMax] > $yl} {
                flow_fail "$name overlaps $other"
            }
        }
        lappend boxes $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
    if {![llength $boxes]} { flow_fail "no macro found" }
}

# Object queries of the constraints fail on a pattern that matches nothing,
# unless the call says -quiet. Call before read_sdc.
proc strict_queries {} {
    foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
        if {[info commands ::loose_$command] ne ""} continue
        rename ::$command ::loose_$command
        proc ::$command {args} [string map [list COMMAND $command] {
            if {"-quiet" in $args || "-of_objects" in $args || ![llength $args]} { return [::loose_COMMAND {*}$args] }
            set options [lrange $args 0 end-1]
            foreach pattern [lindex $args end] {
                if {![llength [::loose_COMMAND -quiet {*}$options $pattern]]} { flow_fail "COMMAND $pattern matches nothing" }
            }
            ::loose_COMMAND {*}$args
        }]
    }
}
