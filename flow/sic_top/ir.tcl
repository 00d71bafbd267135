# Own estimate of the static drop of sic_top's grid, fed at its bumps, and
# the bump map as sign-off's power sources
#   env: STAGE_INPUT_DB, TOP_REPORTS, IR_COLUMN_MW (power of one partition)
#
# Each rail has a bump on a 50 um grid, the VSS grid offset by half a pitch
# in x and y. A bump is a 16 um pad on the M9 straps of its net, so it feeds
# every strap that it covers; sign-off gets that as points on those straps.

source [file join [file dirname [info script]] setup.tcl]
set block [ord::get_db_block]
set reports $::env(TOP_REPORTS)

# Settings
set bump_pitch 50.0
set pad 16.0
set points_per_strap 3
set supply 0.63
set activity 0.2
set column_power [expr {$::env(IR_COLUMN_MW) / 1000.0}]

# M8 and M9 have no resistance in the platform's values; these are the
# extraction rules' (per um of least width).
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Power
# The spine's cells toggle at the given activity. Each partition draws the
# given power, spread by the analysis over its supply pins.
estimate_parasitics -placement
set_power_activity -global -activity $activity
report_power -corner slow > $reports/ir_power.txt
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { set_pdnsim_inst_power -inst [$inst getName] -power $column_power -corner slow }
}

# M9 straps of a net, as x centres
proc strap_centres {net layer} {
    set found {}
    foreach wire [[[ord::get_db_block] findNet $net] getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
            lappend found [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        }
    }
    lsort -real -unique $found
}

# Bumps
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die dx]]
set height [ord::dbu_to_microns [$die dy]]
set toml {}
foreach net {VDD VSS} offset {0.5 1.0} volts [list $supply 0.0] {
    set straps [strap_centres $net M9]
    if {![llength $straps]} { flow_fail "$net has no M9 straps" }
    set sources [open $reports/ir_$net.vsrc w]
    set points {}
    set bumps 0
    for {set y [expr {$offset * $bump_pitch / 2}]} {$y < $height - $pad / 2} {set y [expr {$y + $bump_pitch}]} {
        for {set x [expr {$offset * $bump_pitch / 2}]} {$x < $width - $pad / 2} {set x [expr {$x + $bump_pitch}]} {
            set covered [lmap strap $straps { expr {abs($strap - $x) <= $pad / 2 ? $strap : [continue]} }]
            if {![llength $covered]} continue
            incr bumps
            puts $sources [format "%.3f, %.3f, %.1f, %.3f" $x $y $pad $volts]
            foreach strap $covered {
                for {set k 0} {$k < $points_per_strap} {incr k} {
                    set along [expr {$y - $pad / 2 + $pad * ($k + 0.5) / $points_per_strap}]
                    lappend points [format {["M9", %.3f, %.3f]} $strap $along]
                }
            }
        }
    }
    close $sources
    lappend toml "sources.$net = \[\n    [join $points ",\n    "],\n\]"
    puts "ir: $net $bumps bumps, [llength $points] points on [llength $straps] M9 straps"
}
set channel [open $reports/ir_sources.toml w]
puts $channel "# Bumps of sic_top, 16 um pads on a 50 um grid per rail, written by flow/sic_top/ir.tcl"
puts $channel [join $toml \n]
close $channel

# Drop
set_pdnsim_net_voltage -net VDD -voltage $supply -corner slow
set_pdnsim_net_voltage -net VSS -voltage 0.0 -corner slow
set report [open $reports/ir_drop.txt w]
puts $report "partitions at [expr {$column_power * 1000}] mW each, spine cells at activity $activity, slow corner"
foreach net {VDD VSS} {
    set file $reports/ir_$net.csv
    analyze_power_grid -net $net -corner slow -vsrc $reports/ir_$net.vsrc -voltage_file $file
    set channel [open $file]
    gets $channel
    set worst(cells) 0.0
    set worst(partitions) 0.0
    while {[gets $channel line] >= 0} {
        lassign [split $line ,] inst pin layer x y volts
        set drop [expr {$net eq "VDD" ? $supply - $volts : $volts}]
        set kind [expr {[string match u_column* $inst] ? "partitions" : "cells"}]
        set worst($kind) [expr {max($worst($kind), $drop)}]
    }
    close $channel
    foreach kind {cells partitions} {
        puts $report [format "%s worst at the %s %.2f mV (%.2f%%)" $net $kind [expr {1000 * $worst($kind)}] [expr {100 * $worst($kind) / $supply}]]
    }
}
close $report
