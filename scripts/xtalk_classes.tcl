# Pins that the router's crosstalk cure flags on a global route of sic_top_hs, by class

foreach name {XTALK_DB XTALK_REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "xtalk_classes: $name not set" }
}
if {![file readable $::env(XTALK_DB)]} { error "xtalk_classes: no database $::env(XTALK_DB)" }

# The grade's session, as its stages see it after the clock tree, with the
# test controls free as in the repairs and the cure on
array set ::env [list FLOW_KIT flow/lib/asap7.tcl TOP_SDC constraints/sic_top_hs.sdc \
    STAGE_INPUT_DB $::env(XTALK_DB) STAGE_CLOCK_TREE 1]
foreach {name file} {TOP_COLUMN_LIB_SLOW sic_column_slow.lib TOP_COLUMN_LIB_FAST sic_column_fast.lib} {
    if {![info exists ::env($name)]} { set ::env($name) build/sic_column_hs/views/$file }
    if {![file readable $::env($name)]} { error "xtalk_classes: no partition view $::env($name)" }
}
source flow/sic_top/setup.tcl
keep_noise_cures
set block [ord::get_db_block]

# The cure's own count comes first: it is told once a session.
estimate_parasitics -global_routing
set cure [noise_cure_figures]

# Partition outlines and the layers above them
set outlines {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend outlines [$inst getBBox] }
}
if {![llength $outlines]} { error "xtalk_classes: no partition in the database" }
set tech [ord::get_db_tech]
set partition_top [[$tech findLayer M6] getRoutingLevel]
set over_limit [ord::microns_to_dbu 5]

# Global route over the partitions, per net
proc over_partitions {net} {
    global outlines partition_top
    set length 0
    foreach guide [$net getGuides] {
        if {[[$guide getLayer] getRoutingLevel] <= $partition_top} continue
        set box [$guide getBox]
        foreach outline $outlines {
            set dx [expr {min([$box xMax], [$outline xMax]) - max([$box xMin], [$outline xMin])}]
            set dy [expr {min([$box yMax], [$outline yMax]) - max([$box yMin], [$outline yMin])}]
            if {$dx > 0 && $dy > 0} { incr length [expr {max($dx, $dy)}] }
        }
    }
    return $length
}

# Class of a flagged pin, the first that fits
set routed 0
foreach net [$block getNets] { if {[llength [$net getGuides]]} { incr routed } }
if {!$routed} { error "xtalk_classes: the database holds no global route" }
set classes {ahb "AHB nets" partition_pin "into a partition pin" over "over a partition" spine "along the spine" port "other port nets"}
dict for {class title} $classes { dict set tally $class [dict create pins 0 nets {} worst 0 worst_pin -] }
set limit [dict get $cure limit]
set edges [expr {$limit eq "" ? {} : [noise_cure_edges $kit(rc_script)]}]
foreach edge $edges {
    lassign $edge pin name value
    if {$value <= $limit} continue
    set net [$block findNet $name]
    set ports [lmap bterm [$net getBTerms] { $bterm getName }]
    set inst [expr {[string match */* $pin] ? [$block findInst [join [lrange [split $pin /] 0 end-1] /]] : "NULL"}]
    if {[llength [lsearch -all -inline $ports ahb_*]]} {
        set class ahb
    } elseif {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
        set class partition_pin
    } elseif {[over_partitions $net] > $over_limit} {
        set class over
    } elseif {[llength $ports]} {
        set class port
    } else {
        set class spine
    }
    dict with tally $class {
        incr pins
        lappend nets $name
        if {$value > $worst} { set worst $value; set worst_pin $pin }
    }
}

# Table
set channel [open $::env(XTALK_REPORT) w]
puts $channel "database $::env(XTALK_DB)"
if {$limit eq ""} {
    puts $channel "cure: no pin over its limit"
} else {
    puts $channel [format "cure: %s pins over %s ps, worst %s at %s" [dict get $cure count] $limit [dict get $cure edge] [dict get $cure pin]]
}
puts $channel [format "%-22s %7s %7s %10s  %s" class pins nets "worst ps" "worst pin"]
set total 0
dict for {class title} $classes {
    set row [dict get $tally $class]
    puts $channel [format "%-22s %7d %7d %10.1f  %s" $title [dict get $row pins] \
        [llength [lsort -unique [dict get $row nets]]] [dict get $row worst] [dict get $row worst_pin]]
    incr total [dict get $row pins]
}
puts $channel [format "%-22s %7d" "all classes" $total]
close $channel
puts "xtalk_classes: $total pins in classes, $::env(XTALK_REPORT)"
