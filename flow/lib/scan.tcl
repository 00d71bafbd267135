# Scan insertion by database edits: flop swap and chains by location

# Replace every flop that has a scan twin by the twin, on the same nets,
# with its scan enable on the given net. Returns the number swapped.
proc scan_swap {twins enable_net} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set enable [$block findNet $enable_net]
    if {$enable eq "NULL"} { flow_fail "no net $enable_net" }
    set swapped 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^([A-Za-z0-9]+)(_ASAP7_75t_\w+)$} $master -> base flavour]} continue
        if {![dict exists $twins $base]} continue
        set twin [$db findMaster [dict get $twins $base]$flavour]
        if {$twin eq "NULL"} { flow_fail "no scan twin for $master" }

        # Same name, same nets, twin master
        set name [$inst getName]
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
                dict set nets [[$iterm getMTerm] getName] $net
            }
        }
        odb::dbInst_destroy $inst
        set inst [odb::dbInst_create $block $twin $name]
        dict for {pin net} $nets { [$inst findITerm $pin] connect $net }
        [$inst findITerm SE] connect $enable
        incr swapped
    }
    return $swapped
}

# Tie the test enable of every clock gate (found by its master) to the
# net of the test port, so that gated registers shift. Tie cells left
# without a load go. Returns the number of gates moved.
proc scan_clock_gates {master_pattern enable_pin test_port} {
    set block [ord::get_db_block]
    set test_net [[$block findBTerm $test_port] getNet]
    if {$test_net eq "NULL"} { flow_fail "port $test_port drives no net" }
    set moved 0
    set old_nets {}
    foreach inst [$block getInsts] {
        if {![string match $master_pattern [[$inst getMaster] getName]]} continue
        set iterm [$inst findITerm $enable_pin]
        if {$iterm eq "NULL"} { flow_fail "[$inst getName] has no pin $enable_pin" }
        set net [$iterm getNet]
        if {$net eq $test_net} continue
        if {$net ne "NULL"} { dict set old_nets [$net getName] $net }
        $iterm disconnect
        $iterm connect $test_net
        incr moved
    }

    dict for {name net} $old_nets {
        set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
        if {[llength $loads] || [llength [$net getBTerms]]} continue
        foreach iterm [$net getITerms] { odb::dbInst_destroy [$iterm getInst] }
        odb::dbNet_destroy $net
    }
    return $moved
}

# Scan flops of the block, but those whose names match an exclusion.
proc scan_flops {exclude} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst findITerm SI] eq "NULL" || [$inst findITerm SE] eq "NULL"} continue
        set name [$inst getName]
        if {[llength [lmap pattern $exclude { if {[string match $pattern $name]} { set pattern } else continue }]]} continue
        lappend flops $inst
    }
    return $flops
}

proc inst_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Order flops in columns of the given width, up one column and down the
# next, starting from the column nearest x_start.
proc scan_serpentine {flops column_width x_start {outward 1}} {
    set keyed {}
    foreach inst $flops {
        lassign [inst_centre $inst] x y
        set column [expr {int(abs($x - $x_start) / $column_width)}]
        if {!$outward} { set column [expr {-$column}] }
        set height [expr {$column % 2 ? -$y : $y}]
        lappend keyed [list $column $height [$inst getName] $inst]
    }
    lmap entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]] { lindex $entry 3 }
}

# Out through the flops farther from the pins and back through the nearer
# ones, so that a chain both starts and ends near x_start on the pin edge.
proc scan_out_and_back {flops column_width x_start} {
    set heights [lsort -integer [lmap inst $flops { lindex [inst_centre $inst] 1 }]]
    set middle [lindex $heights [expr {[llength $heights] / 2}]]
    set far {}
    set near {}
    foreach inst $flops {
        if {[lindex [inst_centre $inst] 1] >= $middle} { lappend far $inst } else { lappend near $inst }
    }
    concat [scan_serpentine $far $column_width $x_start 1] [scan_serpentine $near $column_width $x_start 0]
}

# Chain the flops in the given order from a scan input port to a scan
# output port. The output port is driven through a buffer so that the
# chain's last flop keeps its own load; whatever tied the port before is
# removed. Returns the order as a list of names.
proc scan_chain {order in_port out_port buffer_master} {
    set block [ord::get_db_block]
    set in_net [[$block findBTerm $in_port] getNet]
    if {$in_net eq "NULL"} {
        set in_net [odb::dbNet_create $block $in_port]
        [$block findBTerm $in_port] connect $in_net
    }
    set previous $in_net
    foreach inst $order {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block [$inst getName]_scan]
            [$inst findITerm QN] connect $previous
        }
    }

    set out_net [[$block findBTerm $out_port] getNet]
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            $iterm disconnect
            if {![llength [lmap other [$driver getITerms] { if {[$other getNet] ne "NULL" && [[$other getMTerm] getSigType] ni {POWER GROUND}} { set other } else continue }]]} {
                odb::dbInst_destroy $driver
            }
        }
    }
    set master [[ord::get_db] findMaster $buffer_master]
    set buffer [odb::dbInst_create $block $master scan_out_buffer_[regsub -all {\W} $out_port _]]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
    lassign [inst_centre [lindex $order end]] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lmap inst $order { $inst getName }
}

# Scan flops grouped by the cell that drives their clock pin: a leaf
# buffer of the tree or a clock gate. Returns a dict of driver name to
# flops; a flop whose clock pin has no driver stops the flow.
proc scan_clock_leaves {flops} {
    set leaves {}
    foreach inst $flops {
        set net [[$inst findITerm CLK] getNet]
        set driver ""
        if {$net ne "NULL"} {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} { set driver [[$iterm getInst] getName] }
            }
        }
        if {$driver eq ""} { flow_fail "the clock pin of [$inst getName] has no driver" }
        dict lappend leaves $driver $inst
    }
    return $leaves
}

# Order flops so that each leaf's mean clock arrival comes at most
# tolerance (ps) after that of the leaf before it, at the arrivals given
# (a dict of flop name to early clock arrival). Leaves are taken whole,
# the latest first; among the leaves within tolerance of the latest left,
# the nearest to the last flop comes next. Inside a leaf the flops follow
# their own arrivals, latest first.
proc scan_leaf_order {leaves arrivals tolerance x_start y_start} {
    set entries {}
    dict for {leaf flops} $leaves {
        set sum 0.0
        set sum_x 0
        set sum_y 0
        foreach inst $flops {
            set sum [expr {$sum + [dict get $arrivals [$inst getName]]}]
            lassign [inst_centre $inst] x y
            incr sum_x $x
            incr sum_y $y
        }
        set count [llength $flops]
        set keyed [lmap inst $flops { list [dict get $arrivals [$inst getName]] [$inst getName] $inst }]
        set inside [lmap entry [lsort -real -decreasing -index 0 [lsort -index 1 $keyed]] { lindex $entry 2 }]
        lappend entries [list [expr {$sum / $count}] [expr {$sum_x / $count}] [expr {$sum_y / $count}] $leaf $inside]
    }
    set left [lsort -real -decreasing -index 0 [lsort -index 3 $entries]]

    set order {}
    set x $x_start
    set y $y_start
    while {[llength $left]} {
        set latest [lindex $left 0 0]
        set best -1
        set best_distance 0
        for {set index 0} {$index < [llength $left]} {incr index} {
            lassign [lindex $left $index] arrival leaf_x leaf_y
            if {$arrival < $latest - $tolerance} break
            set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
            if {$best < 0 || $distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
        }
        set inside [lindex $left $best 4]
        set left [lreplace $left $best $best]
        lappend order {*}$inside
        lassign [inst_centre [lindex $inside end]] x y
    }
    return $order
}

# Stitch an existing chain again in a new order: the scan inputs are
# moved, and the cell that drives the output port takes the new last flop.
# Buffers left driving nothing (repair's, on the old chain wires) are
# removed. Returns the order as a list of names.
proc scan_restitch {order in_port out_port} {
    set block [ord::get_db_block]
    set old_nets {}
    foreach inst $order {
        set iterm [$inst findITerm SI]
        set net [$iterm getNet]
        if {$net ne "NULL"} { dict set old_nets [$net getName] $net }
        $iterm disconnect
    }

    set previous [[$block findBTerm $in_port] getNet]
    if {$previous eq "NULL"} { flow_fail "$in_port drives no net" }
    foreach inst $order {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block [$inst getName]_scan]
            [$inst findITerm QN] connect $previous
        }
    }

    set out_driver ""
    foreach iterm [[[$block findBTerm $out_port] getNet] getITerms] {
        if {[$iterm isOutputSignal]} { set out_driver [$iterm getInst] }
    }
    if {$out_driver eq "" || [$out_driver findITerm A] eq "NULL"} { flow_fail "$out_port is not driven by a buffer" }
    set input [$out_driver findITerm A]
    set net [$input getNet]
    if {$net ne "NULL"} { dict set old_nets [$net getName] $net }
    $input disconnect
    $input connect $previous

    # Dead buffers, back along each old chain wire
    set removed 0
    set destroyed {}
    set pending [dict values $old_nets]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[dict exists $destroyed $net]} continue
        set loads 0
        set drivers {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { incr loads } elseif {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] }
        }
        if {$loads || [llength [$net getBTerms]]} continue
        foreach driver $drivers {
            if {![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} continue
            set input_net [[$driver findITerm A] getNet]
            odb::dbInst_destroy $driver
            incr removed
            if {$input_net ne "NULL"} { lappend pending $input_net }
        }
        if {![llength [$net getITerms]]} {
            dict set destroyed $net 1
            odb::dbNet_destroy $net
        }
    }
    set ::scan_buffers_removed $removed
    lmap inst $order { $inst getName }
}
