# Procedures shared by the ECO stages

# Detailed route of the open nets, with the count of markers left
# On a routed database the router can stop on a pin without access
# (DRT-1231) of a net that the ECO never touched, since the old wires around
# it block every access point. That net's wires then go too, and the route
# starts again.
proc route_open_nets {drc_report {attempts 6}} {
    set block [ord::get_db_block]
    for {set attempt 1} {$attempt <= $attempts} {incr attempt} {
        file delete $drc_report
        if {![catch {detailed_route -output_drc $drc_report -verbose 1} message]} {
            set markers 0
            if {[file exists $drc_report]} {
                set channel [open $drc_report]
                set markers [regexp -all {violation type} [read $channel]]
                close $channel
            }
            return $markers
        }
        if {![regexp {DRT-1231} $message] || ![regexp {No access point for (\S+?)\.\s} $message -> pin]} {
            flow_fail "detailed route stopped: $message"
        }
        set iterm [$block findITerm $pin]
        set net [expr {$iterm ne "NULL" ? [$iterm getNet] : "NULL"}]
        if {$net eq "NULL"} { flow_fail "detailed route stopped at $pin, which is on no net: $message" }
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        puts "route: $pin has no access point; wires of [$net getName] taken off, routing again"
    }
    flow_fail "detailed route still stops on pins without access after $attempts attempts"
}

# Cells of the clock network: every instance on a clock net, the registers'
# clock pins aside
proc clock_cells {} {
    set cells {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock] || ([$master isSequential] && ![string match ICG* [$master getName]])} continue
            dict set cells [$inst getName] 1
        }
    }
    dict keys $cells
}

# Hold padding that setup cannot carry
# Hold cells go in at the tree stage on estimated wires. On a routed
# extraction some port paths keep more padding than their hold needs, while
# the slow corner reads the same cells at about three times their fast
# delay. For every endpoint under the setup margin at the slow corner, the
# hold cells of its worst setup path are taken out one at a time, the
# slowest first, while the fast corner's hold slack at the endpoint keeps
# the hold margin after the cell's own fast delay. A cell is taken only if
# its output drives that path alone. Returns the nets that the removals
# joined, whose wires must be routed again.
# Worst of the paths to one endpoint
# An endpoint that two clocks reach, such as a reset register after its
# synchronizer, gives a path for each.
proc worst_path {paths} {
    set worst [lindex $paths 0]
    foreach path $paths {
        if {[get_property $path slack] < [get_property $worst slack]} { set worst $path }
    }
    return $worst
}

proc trim_hold_cells {setup_margin hold_margin} {
    set block [ord::get_db_block]
    set joined {}
    set removed 0
    set paths [find_timing_paths -path_delay max -corner slow -group_path_count 100000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max $setup_margin]
    foreach path $paths {
        set endpoint [get_property $path endpoint]
        while {1} {
            set setup [worst_path [find_timing_paths -to $endpoint -path_delay max -corner slow]]
            if {[get_property $setup slack] >= $setup_margin} break
            set hold [worst_path [find_timing_paths -to $endpoint -path_delay min -corner fast]]
            set budget [expr {[get_property $hold slack] - $hold_margin}]
            set fast [dict create]
            set previous ""
            foreach point [get_property $hold points] {
                set arrival [get_property $point arrival]
                if {$previous ne ""} {
                    dict set fast [get_full_name [get_property $point pin]] [expr {$arrival - $previous}]
                }
                set previous $arrival
            }
            set best ""
            set best_slow 0.0
            set previous ""
            foreach point [get_property $setup points] {
                set pin [get_property $point pin]
                set arrival [get_property $point arrival]
                set name [get_full_name $pin]
                if {$previous ne "" && [regexp {^(.*)/Y$} $name -> cell]
                    && [string match HB* [get_property [get_cells $cell] ref_name]]
                    && [dict exists $fast $name] && [dict get $fast $name] <= $budget
                    && [llength [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==input"]] == 1
                    && $arrival - $previous > $best_slow} {
                    set best $cell
                    set best_slow [expr {$arrival - $previous}]
                }
                set previous $arrival
            }
            if {$best eq ""} break
            set inst [$block findInst $best]
            set nets [lmap iterm [$inst getITerms] {
                set net [$iterm getNet]
                expr {$net eq "NULL" || [$net isSpecial] ? [continue] : [$net getName]}
            }]
            remove_buffers $best
            incr removed
            foreach name $nets {
                if {[$block findNet $name] ne "NULL"} { lappend joined $name }
            }
        }
    }
    puts "trim: $removed hold cells taken out, [llength [lsort -unique $joined]] nets joined"
    return [lsort -unique $joined]
}
