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
