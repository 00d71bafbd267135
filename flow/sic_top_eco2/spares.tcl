# Functional change on the base's spare cells, by rewiring only

set eco_spare_log {}
set eco_touched_nets {}

# Nets
proc eco_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc eco_touch {net} {
    global eco_touched_nets
    dict set eco_touched_nets [$net getName] $net
}

# The net that the logic behind a port reads: past the port's own buffer
proc eco_port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} { flow_fail "no port $name" }
    set net [$bterm getNet]
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $loads] != 1} { return $net }
    set buffer [[lindex $loads 0] getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} { return $net }
    foreach iterm [$buffer getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return $net
}

# A register of the RTL, by its name (synthesis appends its own suffix)
proc eco_register {name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isSequential]} continue
        set plain [string map {\\ {}} [$inst getName]]
        if {$plain eq $name || [string first "${name}\$" $plain] == 0} { lappend found $inst }
    }
    if {[llength $found] != 1} { flow_fail "register $name matches [llength $found] cells" }
    return [lindex $found 0]
}

proc eco_register_output {name} {
    set inst [eco_register $name]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
    }
    flow_fail "register [$inst getName] drives no net"
}

# Registers that a load pin reaches through logic
proc eco_fanout_registers {iterm} {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} { return [list [$inst getName]] }
    set registers {}
    set seen [dict create [$inst getName] 1]
    set todo [lmap pin [$inst getITerms] { expr {[$pin isOutputSignal] && [$pin getNet] ne "NULL" ? [$pin getNet] : [continue]} }]
    while {[llength $todo]} {
        set net [lindex $todo 0]
        set todo [lrange $todo 1 end]
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} continue
            set cell [$load getInst]
            if {[[$cell getMaster] isSequential] || [[$cell getMaster] isBlock]} {
                dict set registers [$cell getName] 1
                continue
            }
            if {[dict exists $seen [$cell getName]]} continue
            dict set seen [$cell getName] 1
            foreach pin [$cell getITerms] {
                if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} { lappend todo [$pin getNet] }
            }
        }
        foreach bterm [$net getBTerms] { dict set registers "port [$bterm getName]" 1 }
    }
    dict keys $registers
}

# Spare cells
# A spare is free while its output drives nothing (a flop: while its D pin
# is still tied).
proc eco_tie_net {net} {
    if {$net eq "NULL"} { return 1 }
    set driver [eco_driver $net]
    expr {$driver ne "" && [string match TIE* [[[$driver getInst] getMaster] getName]]}
}

proc eco_spare_free {inst} {
    if {[[$inst getMaster] isSequential]} { return [eco_tie_net [[$inst findITerm D] getNet]] }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return 0 }
    }
    return 1
}

proc eco_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Mean place of the cells that drive the given nets, and of any further
# cells given (the register that the new gate will feed, say)
proc eco_logic_centre {nets {cells {}}} {
    set xs 0
    set ys 0
    set count 0
    foreach net $nets {
        set driver [eco_driver $net]
        if {$driver eq ""} continue
        lappend cells [$driver getInst]
    }
    foreach inst $cells {
        lassign [eco_centre $inst] x y
        incr xs $x
        incr ys $y
        incr count
    }
    if {!$count} { flow_fail "no placed cell to place a spare by" }
    list [expr {$xs / $count}] [expr {$ys / $count}]
}

# Nearest free spare of a kind (the master's name without its flavour), and
# for a flop, on the tree of the given clock
proc eco_pick {kind x y {clock_root ""}} {
    set best ""
    set best_distance 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match spare_* [$inst getName]]} continue
        if {![string match ${kind}_ASAP7_75t_* [[$inst getMaster] getName]]} continue
        if {![eco_spare_free $inst]} continue
        if {$clock_root ne ""} {
            set clock [[$inst findITerm CLK] getNet]
            if {$clock eq "NULL" || ![eco_clock_leaf_of $clock $clock_root]} continue
        }
        lassign [eco_centre $inst] spare_x spare_y
        set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} { flow_fail "no free spare $kind left" }
    return $best
}

# A taken spare is no longer held from repair, nor is its tie net.
proc eco_take {inst} {
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net isDoNotTouch]} { $net setDoNotTouch 0 }
    }
}

proc eco_log {function inst} {
    global eco_spare_log
    lassign [eco_centre $inst] x y
    lappend eco_spare_log [list $function [$inst getName] [[$inst getMaster] getName] \
        [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# A spare gate takes a function: its inputs leave the tie net for the given
# nets (pins not named stay tied low), its output drives a new net.
proc eco_gate {function kind inputs {near {}}} {
    set block [ord::get_db_block]
    lassign [eco_logic_centre [dict values $inputs] $near] x y
    set inst [eco_pick $kind $x $y]
    eco_take $inst
    dict for {pin net} $inputs {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} { flow_fail "[$inst getName] has no pin $pin" }
        set old [$iterm getNet]
        if {$old ne "NULL"} {
            $iterm disconnect
            eco_touch $old
        }
        $iterm connect $net
        eco_touch $net
    }
    set output [odb::dbNet_create $block eco_$function]
    if {$output eq "NULL"} { flow_fail "net eco_$function exists already" }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { $iterm connect $output }
    }
    eco_touch $output
    eco_log $function $inst
    return $output
}

# A spare flop takes a register of the RTL: D from the given net; its output
# net is the scan chain's link, which the new loads join.
set eco_registers {}
proc eco_flop {function register clock_net d_net} {
    global eco_registers
    set placement [eco_logic_centre [list $d_net]]
    set inst [eco_pick SDFHx1 {*}$placement $clock_net]
    eco_take $inst
    set d [$inst findITerm D]
    set old [$d getNet]
    $d disconnect
    eco_touch $old
    $d connect $d_net
    eco_touch $d_net
    eco_log $function $inst
    lappend eco_registers [list [$inst getName] $register]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
}

# A leaf net of the tree belongs to the root clock when a chain of buffers
# and inverters leads back to it
proc eco_clock_leaf_of {net root} {
    for {set depth 0} {$depth < 40} {incr depth} {
        if {[$net getName] eq [$root getName]} { return 1 }
        set driver [eco_driver $net]
        if {$driver eq ""} {
            foreach bterm [$net getBTerms] {
                if {[$bterm getName] eq [$root getName]} { return 1 }
            }
            return 0
        }
        set input ""
        foreach iterm [[$driver getInst] getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set input [$iterm getNet] }
        }
        if {$input eq ""} { return 0 }
        set net $input
    }
    return 0
}

# A pin leaves its net for a new one; the old net is returned
proc eco_cut {iterm} {
    set old [$iterm getNet]
    $iterm disconnect
    eco_touch $old
    return $old
}

# A pin of the spare that drives a net moves to another net
proc eco_connect {output pin net} {
    set inst [[eco_driver $output] getInst]
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} { eco_cut $iterm }
    eco_join $iterm $net
}

proc eco_join {iterm net} {
    $iterm connect $net
    eco_touch $net
}

# Loads of a net move to another net, but those that reach only registers
# matching a pattern. Behind a buffer or inverter that reaches both, its own
# loads are sorted the same way, with their polarity. Any other load that
# reaches both stops the change.
proc eco_sort_loads {net keep gate {inverted 0}} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [$iterm getInst] eq $gate} continue
        set registers [eco_fanout_registers $iterm]
        set kept [llength [lsearch -all -glob $registers $keep]]
        if {$kept == [llength $registers]} continue
        if {$kept == 0} {
            lappend loads [list $iterm $inverted]
            continue
        }
        set cell [$iterm getInst]
        if {![regexp {^(BUF|HB|INV)} [[$cell getMaster] getName] -> kind]} {
            flow_fail "[$cell getName]/[[$iterm getMTerm] getName] reaches $keep and other registers"
        }
        foreach output [$cell getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend loads {*}[eco_sort_loads [$output getNet] $keep $gate [expr {$kind eq "INV" ? !$inverted : $inverted}]]
            }
        }
    }
    return $loads
}

proc eco_move_loads {from to keep} {
    set loads [eco_sort_loads $from $keep [[eco_driver $to] getInst]]
    set inverse ""
    foreach entry $loads {
        lassign $entry iterm inverted
        set target $to
        if {$inverted} {
            if {$inverse eq ""} {
                set inverse [eco_gate [string range [$to getName] 4 end]_inverse INVx1 [dict create A $to]]
            }
            set target $inverse
        }
        eco_touch [$iterm getNet]
        $iterm disconnect
        $iterm connect $target
    }
    eco_touch $from
    eco_touch $to
    return [llength $loads]
}

# Notes for the report
set eco_notes {}
proc eco_note {text} {
    global eco_notes
    lappend eco_notes $text
}

# Loads of a reset's buffer and inverter tree whose registers all match a
# pattern take the reset asserted while a select is high: each tree net
# with such loads gets a gate (AND with the select's complement on the
# reset's own polarity, OR with the select on the inverted one).
proc eco_gate_reset_loads {root pattern select not_select} {
    set tree [list [list $root 0]]
    set todo $tree
    while {[llength $todo]} {
        lassign [lindex $todo 0] net inverted
        set todo [lrange $todo 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[[$iterm getInst] getMaster] getName]
            if {![regexp {^(BUF|HB|INV)} $master -> kind]} continue
            foreach output [[$iterm getInst] getITerms] {
                if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
                set entry [list [$output getNet] [expr {$kind eq "INV" ? !$inverted : $inverted}]]
                lappend tree $entry
                lappend todo $entry
            }
        }
    }
    set moved 0
    foreach entry $tree {
        lassign $entry net inverted
        set loads {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            if {[regexp {^(BUF|HB|INV)} [[[$iterm getInst] getMaster] getName]]} continue
            set registers [eco_fanout_registers $iterm]
            set matching [llength [lsearch -all -glob $registers $pattern]]
            if {$matching == 0} continue
            if {$matching != [llength $registers]} {
                flow_fail "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] reaches $pattern and other registers"
            }
            lappend loads $iterm
        }
        if {![llength $loads]} continue
        set name reset_[regsub -all {\W} [$net getName] _]
        if {$inverted} {
            set gated [eco_gate $name OR2x2 [dict create A $net B $select] [lmap iterm $loads { $iterm getInst }]]
        } else {
            set gated [eco_gate $name AND2x2 [dict create A $net B $not_select] [lmap iterm $loads { $iterm getInst }]]
        }
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $gated
            incr moved
        }
        eco_touch $net
    }
    return $moved
}
