# Spare cells for metal-only changes

# Mix of one group
# Enough for two register changes of about 8 flops and 50 gates each,
# plus one of each other common kind.
set spare_mix [dict create \
    SDFHx1 16 ICGx1 1 INVx1 22 BUFx2 2 NAND2xp5 2 NOR2xp33 8 AND2x2 8 OR2x2 8 \
    AND3x1 6 NOR4xp25 4 NAND4xp25 2 OR4x1 2 \
    AOI21xp5 1 OAI21xp5 1 AOI22xp5 1 OAI22xp5 8 AO22x1 14 AO221x1 18 XOR2xp5 2]
set spare_flavour L
set spare_tie TIELOx1

# Tie cell fanout
# Zero gives a group one tie cell. A grade that sets a bound gets a tie
# cell for each run of spares whose inputs reach it, placed just ahead of
# them, so that a change reroutes only a short tie net.
if {![info exists spare_tie_fanout]} { set spare_tie_fanout 0 }

# Order of placement
# Cells are placed one by one on the free site nearest the centre, in the
# order of the mix, so the flops, which come first, stand in one column
# there. A grade that sets spare_mixed takes one of each kind in turn, which
# spreads the flops' pins through the group.
if {![info exists spare_mixed]} { set spare_mixed 0 }

# Free room kept on each side of a spare, so that a group stays open for
# the unit's own cells and for the wires of a later change
if {![info exists spare_gap]} { set spare_gap 0.5 }
set spare_search 40.0

# Centre of the placed cells whose names start with one of the prefixes
proc spare_unit_centre {prefixes} {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        set match 0
        foreach prefix $prefixes {
            if {[string first $prefix $name] == 0} { set match 1 }
        }
        if {!$match || ![$inst isPlaced]} continue
        set box [$inst getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
        incr count
    }
    if {$count == 0} { flow_fail "spares: no placed cell starts with $prefixes" }
    list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}] $count
}

# Occupied stretches of each row inside the window: fixed cells and
# placement blockages. Movable cells are not counted, since legalization
# later moves them around the fixed spares.
proc spare_rows {x y half} {
    global spare_site_rows
    set block [ord::get_db_block]
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMax] < $y - $half || [$box yMin] > $y + $half} continue
        if {[$box xMax] < $x - $half || [$box xMin] > $x + $half} continue
        lappend rows [dict create row $row x0 [$box xMin] x1 [$box xMax] y0 [$box yMin] y1 [$box yMax] \
            step [[$row getSite] getWidth] taken {}]
    }
    set boxes {}
    foreach inst [$block getInsts] {
        if {![$inst isFixed]} continue
        lappend boxes [$inst getBBox]
    }
    foreach blockage [$block getBlockages] { lappend boxes [$blockage getBBox] }
    set index 0
    foreach entry $rows {
        set taken {}
        foreach box $boxes {
            if {[$box yMax] <= [dict get $entry y0] || [$box yMin] >= [dict get $entry y1]} continue
            if {[$box xMax] <= [dict get $entry x0] || [$box xMin] >= [dict get $entry x1]} continue
            lappend taken [list [$box xMin] [$box xMax]]
        }
        lset rows $index [dict replace $entry taken $taken]
        incr index
    }
    return $rows
}

# Nearest site to (x, y) in the rows where a cell of the given width fits
# with the gap free on each side. Returns {row index, x} or nothing.
proc spare_site {rows width gap x y} {
    set best {}
    set best_cost 0
    set index -1
    foreach entry $rows {
        incr index
        set dy [expr {([dict get $entry y0] + [dict get $entry y1]) / 2.0 - $y}]
        if {[llength $best] && $dy * $dy >= $best_cost} continue
        set x0 [dict get $entry x0]
        set step [dict get $entry step]
        set free [list [list $x0 [dict get $entry x1]]]
        foreach stretch [dict get $entry taken] {
            lassign $stretch low high
            set left {}
            foreach piece $free {
                lassign $piece a b
                if {$high <= $a || $low >= $b} { lappend left $piece; continue }
                if {$low > $a} { lappend left [list $a $low] }
                if {$high < $b} { lappend left [list $high $b] }
            }
            set free $left
        }
        foreach piece $free {
            lassign $piece a b
            set a [expr {$a + $gap}]
            set b [expr {$b - $gap - $width}]
            set a [expr {$x0 + int(ceil(double($a - $x0) / $step)) * $step}]
            if {$a > $b} continue
            set target [expr {$x - $width / 2.0}]
            set site [expr {$x0 + round(($target - $x0) / $step) * $step}]
            if {$site < $a} { set site $a }
            if {$site > $b} { set site [expr {$x0 + int(floor(double($b - $x0) / $step)) * $step}] }
            if {$site < $a} continue
            set dx [expr {$site + $width / 2.0 - $x}]
            set cost [expr {$dx * $dx + $dy * $dy}]
            if {![llength $best] || $cost < $best_cost} {
                set best [list $index $site]
                set best_cost $cost
            }
        }
    }
    return $best
}

# One group of spares beside (x, y) in dbu, clocked by clock_net. Gate
# inputs and flop data go to the group's own tie cell; outputs stay open.
# Flops take scan_en and the clock, and the scan stitch gives them a place
# in a chain. Returns the cells, tie cell first.
proc spare_group {group clock_net x y} {
    global spare_mix spare_flavour spare_tie spare_tie_fanout spare_mixed spare_gap spare_search
    set block [ord::get_db_block]
    set db [ord::get_db]
    set clock [$block findNet $clock_net]
    set scan_enable [[$block findBTerm scan_en] getNet]
    set test [[$block findBTerm test_mode] getNet]
    foreach {net name} [list $clock $clock_net $scan_enable scan_en $test test_mode] {
        if {$net eq "NULL"} { flow_fail "spares: no net $name" }
    }
    set gap [ord::microns_to_dbu $spare_gap]
    set rows [spare_rows $x $y [ord::microns_to_dbu $spare_search]]

    set low [odb::dbNet_create $block spare_${group}_low]
    set tie_nets [list $low]
    set cells [list $spare_tie 0]
    set order {}
    if {$spare_mixed} {
        set left $spare_mix
        for {set n 0} {[dict size $left] > 0} {incr n} {
            dict for {kind count} $left {
                lappend order $kind $n
                if {$n + 1 >= $count} { dict unset left $kind }
            }
        }
    } else {
        dict for {kind count} $spare_mix {
            for {set n 0} {$n < $count} {incr n} { lappend order $kind $n }
        }
    }
    set ties 1
    set tied 0
    foreach {kind n} $order {
        set inputs [spare_tied_inputs ${kind}_ASAP7_75t_$spare_flavour]
        if {$spare_tie_fanout > 0 && $tied + $inputs > $spare_tie_fanout} {
            lappend cells $spare_tie $ties
            incr ties
            set tied 0
        }
        incr tied $inputs
        lappend cells $kind $n
    }

    set placed {}
    foreach {kind n} $cells {
        set master [$db findMaster ${kind}_ASAP7_75t_$spare_flavour]
        if {$master eq "NULL"} { flow_fail "spares: no cell ${kind}_ASAP7_75t_$spare_flavour" }
        set inst [odb::dbInst_create $block $master spare_${group}_${kind}_$n]
        if {$inst eq "NULL"} { flow_fail "spares: spare_${group}_${kind}_$n exists already" }

        # Connections
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} continue
            set pin [$mterm getName]
            if {[$mterm getIoType] eq "OUTPUT"} {
                if {$kind eq $spare_tie && $n > 0} {
                    set low [odb::dbNet_create $block spare_${group}_low_$n]
                    lappend tie_nets $low
                }
                if {$kind eq $spare_tie} { $iterm connect $low }
                continue
            }
            switch -- $pin {
                CLK { $iterm connect $clock }
                SI {}
                SE { $iterm connect [expr {$kind eq "ICGx1" ? $test : $scan_enable}] }
                default { $iterm connect $low }
            }
        }

        # Place
        set width [$master getWidth]
        set site [spare_site $rows $width $gap $x $y]
        if {![llength $site]} { flow_fail "spares: no free site for [$inst getName] within $spare_search um" }
        lassign $site index left
        set entry [lindex $rows $index]
        set row [dict get $entry row]
        $inst setOrient [$row getOrient]
        $inst setLocation $left [dict get $entry y0]
        $inst setPlacementStatus FIRM
        lset rows $index [dict replace $entry taken [concat [dict get $entry taken] [list [list $left [expr {$left + $width}]]]]]

        # The tree builder refuses a dont_touch sink, so flops and the
        # clock gate stay free to be reconnected.
        if {![string match SDF* $kind] && $kind ne "ICGx1"} { $inst setDoNotTouch 1 }
        lappend placed $inst
    }
    foreach net $tie_nets { $net setDoNotTouch 1 }
    return $placed
}

# Inputs of a spare that go to the tie cell
proc spare_tied_inputs {master_name} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} { flow_fail "spares: no cell $master_name" }
    set count 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        if {[$mterm getIoType] ne "INPUT" || [$mterm getName] in {CLK SI SE}} continue
        incr count
    }
    return $count
}

# Group report: cell count and centre, one line a group
proc spare_report {file groups} {
    set report [open $file w]
    puts $report [format "%-8s %6s %10s %10s" group cells x_um y_um]
    dict for {group insts} $groups {
        lassign [spare_unit_centre [list spare_${group}_]] x y count
        puts $report [format "%-8s %6d %10.2f %10.2f" $group $count [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    }
    close $report
}
