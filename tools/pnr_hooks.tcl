# Commands of the place-and-route tool that OpenROAD lacks, under the
# project's own names, for the layout scripts of flow/

# Routing layers of single nets
proc hold_net_layers {layers nets} {
    set_net_routing -layers $layers $nets
}

# Hold repair that pads only the ends under the margin
# Without -hold_missed_only the repair also pads ends that already meet the
# margin, to keep slack in hand.
proc repair_hold {hold_margin} {
    repair_timing -hold -hold_margin $hold_margin -hold_missed_only
}

# Hold repair on the detailed routes
# One command extracts, repairs and routes the touched nets again. Its hold
# repair pads only the ends under the margin, as repair_hold does.
proc repair_on_routes {hold_margin extract_args route_args} {
    repair_routed_timing -hold_margin $hold_margin -hold_args {-hold_missed_only} \
        -extract_args $extract_args -route_args $route_args
}

# Noise cures of the repair
# The repair's own crosstalk cure sharpens the edges of every net among and
# over hardened blocks; no limit of the SDC or Liberty asks for it.
proc skip_noise_cures {} {
    set_signoff_parts -noise_cures 0
}

# Noise cures of the repair, as the tool has them by default
proc keep_noise_cures {} {
    set_signoff_parts -noise_cures 1
}

# The cure's own figures for the loaded database
# The repair runs once with every cell and net held, so that it changes
# nothing, and the cure's warning RSZ-9976 gives its edge limit, the pins
# over it and the worst of them. The tool was seen to give that warning only
# when the figures change, and gives none with no pin over the limit, so
# this must be the session's first repair.
proc noise_cure_figures {} {
    if {![string match "*-noise_cures 1*" [get_signoff_parts]]} { error "noise cures are off" }
    set held_nets [get_nets *]
    set held_cells [get_cells *]
    set_dont_touch $held_nets
    set_dont_touch $held_cells
    begin_trial
    tee -variable ::noise_cure_text -quiet repair_design
    end_trial -undo
    unset_dont_touch $held_nets
    unset_dont_touch $held_cells
    if {[regexp {RSZ-9976\] .*edges over ([0-9.]+)\. ([0-9]+) pin\(s\) have such: (\S+) has ([0-9.]+)\.} $::noise_cure_text -> limit count pin edge]} {
        return [dict create limit $limit count $count pin $pin edge $edge]
    }
    if {[regexp {RSZ-9976} $::noise_cure_text]} { error "noise cure warning not understood" }
    return [dict create limit {} count 0 pin {} edge {}]
}

# Edges as the cure judges them
# The cure reads each edge at the fast corner with the wire's neighbours
# switching, and names only its count and its worst pin. Its pins over the
# limit were matched by the fast corner's slew with the capacitance of every
# wire raised by 43%, except on the channel port nets of a spacing rule,
# whose worst edge (ahb_hrdata[1], 198.214 ps) the cure read as the plain
# slew: 7,843 pins against the cure's 7,918 on the grade's top at global
# route with no change for the cure (run top-xtalk-3). Returns a list of
# {pin net edge} for every load pin of a switching signal net.
proc noise_cure_edges {rc_script} {
    set block [ord::get_db_block]
    set loads {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL"} continue
        set constant 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} { set constant 1 }
        }
        if {$constant} continue
        set spaced [expr {[$net getNonDefaultRule] ne "NULL"}]
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { lappend loads [list [$iterm getName] [$net getName] $spaced] }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} { lappend loads [list [$bterm getName] [$net getName] $spaced] }
        }
    }

    # Layer capacitance scaled by the rules file's own calls
    rename set_layer_rc noise_set_layer_rc
    rename set_wire_rc noise_set_wire_rc
    proc set_wire_rc {args} {}
    set edges {}
    foreach {scale pass} {1.0 plain 1.43 neighbours} {
        set ::noise_scale $scale
        proc set_layer_rc {args} {
            set at [lsearch -exact $args -capacitance]
            if {$at >= 0} { lset args $at+1 [expr {[lindex $args $at+1] * $::noise_scale}] }
            noise_set_layer_rc {*}$args
        }
        source $rc_script
        estimate_parasitics -global_routing
        foreach load $loads {
            lassign $load pin net spaced
            tee -variable ::noise_slews -quiet [list report_slews -corner fast $pin]
            set slews [lmap {match value} [regexp -all -inline {:([0-9.]+)} $::noise_slews] { set value }]
            if {![llength $slews]} { error "no fast slew at $pin" }
            dict set edges $pin $pass [tcl::mathfunc::max {*}$slews]
        }
    }
    set ::noise_scale 1.0
    source $rc_script
    rename set_layer_rc {}
    rename set_wire_rc {}
    rename noise_set_layer_rc set_layer_rc
    rename noise_set_wire_rc set_wire_rc
    estimate_parasitics -global_routing
    lmap load $loads {
        lassign $load pin net spaced
        list $pin $net [dict get $edges $pin [expr {$spaced ? "plain" : "neighbours"}]]
    }
}
