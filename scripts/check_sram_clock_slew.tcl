# Slew and arrival at the SRAM clock pins of the routed sic_column, one corner a session
#   env: SRAM_CLOCK_CORNER (SS, TT or FF), SRAM_CLOCK_REPORT (file, appended to),
#        FLOW_KIT, COLUMN_DB, COLUMN_SPEF, COLUMN_SDC; SRAM_CLOCK_COUNT (default 12)
#
# The session ends with 1 when a corner does not give exactly
# SRAM_CLOCK_COUNT SRAM clock pins with an arrival and a slew each, and at the typical corner when a pin,
# or the clock input of a gate that drives one, is slower than the limit
# below. The slew judged is the worse of rise and fall.

proc sram_clock_fail {message} {
    puts "SRAM CLOCK FAIL: $message"
    if {[info exists ::report]} {
        puts $::report "verdict $::corner FAIL: $message"
        close $::report
    }
    exit 1
}

foreach name {SRAM_CLOCK_CORNER SRAM_CLOCK_REPORT FLOW_KIT COLUMN_DB COLUMN_SPEF COLUMN_SDC} {
    if {![info exists ::env($name)]} { sram_clock_fail "$name is not set" }
}
set corner $::env(SRAM_CLOCK_CORNER)
if {$corner ni {SS TT FF}} { sram_clock_fail "no corner $corner" }
set report [open $::env(SRAM_CLOCK_REPORT) a]
foreach name {COLUMN_DB COLUMN_SPEF COLUMN_SDC} {
    if {![file readable $::env($name)]} { sram_clock_fail "$name: no file $::env($name)" }
}

# Limits
# Sign-off holds register clock pins to 60 ps at the typical corner and does
# not judge macro clock pins. The SRAM clock pins are held to the same here.
set slew_limit 60.0
set judged_corner TT
set sram_count 12
if {[info exists ::env(SRAM_CLOCK_COUNT)]} { set sram_count $::env(SRAM_CLOCK_COUNT) }

# Design, one corner
source $::env(FLOW_KIT)
set_thread_count 4
foreach library [kit_liberty $corner] { read_liberty $library }
read_liberty $kit(sram_lib)
read_db $::env(COLUMN_DB)

# Extracted wires, then the constraints against the built tree
read_spef $::env(COLUMN_SPEF)
set ::clock_tree_built 1
read_sdc $::env(COLUMN_SDC)
set_propagated_clock [all_clocks]

# SRAM clock pins, each driven and annotated
set pins [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name == $kit(sram)" *] -filter "name == clk"]
if {[llength $pins] != $sram_count} { sram_clock_fail "$corner: [llength $pins] SRAM clock pins, expected $sram_count" }
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set gate_pins {}
foreach pin $pins {
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net]} { sram_clock_fail "$corner: [get_full_name $pin] has no net" }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {![llength $driver]} { sram_clock_fail "$corner: the net of [get_full_name $pin] has no driver" }
    foreach line [split $annotation \n] {
        if {[string trim $line] eq [get_full_name $driver]} { sram_clock_fail "$corner: [get_full_name $driver] has no parasitics" }
    }

    # A clock gate in front of the pin ends the SRAM branch, so its clock
    # input is held to the same limit.
    set cell [get_cells -of_objects $driver]
    if {[get_property $cell is_clock_gate]} {
        set gate_clock [get_pins -quiet -of_objects $cell -filter "name == CLK"]
        if {[llength $gate_clock] != 1} { sram_clock_fail "$corner: [get_full_name $cell] has no clock pin CLK" }
        lappend gate_pins $gate_clock
    }
}

# Flops' mean, then each SRAM clock pin
set mean [mean_clock_arrival core_clk]
if {![string is double -strict $mean] || $mean <= 0} { sram_clock_fail "$corner: no mean clock arrival ($mean)" }
puts $report [format "corner %s, flops' mean arrival %.1f ps" $corner $mean]
puts $report [format "  %-44s %9s %9s %9s %9s %9s" "SRAM clock pin" "early" "late" "to mean" "rise" "fall"]
set worst 0.0
set worst_pin ""
set over {}
set early_offsets {}
foreach pin $pins {
    set name [get_full_name $pin]
    set values {}
    foreach property {arrival_min_rise arrival_max_rise slew_max_rise slew_max_fall} {
        if {[catch {get_property $pin $property} value] || ![string is double -strict $value] || $value <= 0 || $value > 1e6} {
            sram_clock_fail "$corner: no $property at $name ($value)"
        }
        lappend values $value
    }
    lassign $values early late rise fall
    set offset [expr {($early + $late) / 2 - $mean}]
    lappend early_offsets $offset
    set slew [expr {max($rise, $fall)}]
    if {$slew > $worst} {
        set worst $slew
        set worst_pin $name
    }
    if {$corner eq $judged_corner && $slew > $slew_limit} { lappend over $name }
    puts $report [format "  %-44s %9.1f %9.1f %+9.1f %9.1f %9.1f" $name $early $late $offset $rise $fall]
}

puts $report [format "  %-62s %9s %9s" "SRAM clock gate pin" "rise" "fall"]
foreach pin $gate_pins {
    set name [get_full_name $pin]
    set values {}
    foreach property {slew_max_rise slew_max_fall} {
        if {[catch {get_property $pin $property} value] || ![string is double -strict $value] || $value <= 0 || $value > 1e6} {
            sram_clock_fail "$corner: no $property at $name ($value)"
        }
        lappend values $value
    }
    set slew [tcl::mathfunc::max {*}$values]
    if {$slew > $worst} {
        set worst $slew
        set worst_pin $name
    }
    if {$corner eq $judged_corner && $slew > $slew_limit} { lappend over $name }
    puts $report [format "  %-62s %9.1f %9.1f" $name {*}$values]
}

set summary [format "%s: %d SRAM clock pins behind %d gates, %+.1f to %+.1f ps from the flops' mean, worst slew %.1f ps at %s" \
    $corner [llength $pins] [llength $gate_pins] [tcl::mathfunc::min {*}$early_offsets] [tcl::mathfunc::max {*}$early_offsets] $worst $worst_pin]
if {[llength $over]} {
    sram_clock_fail "$summary; [llength $over] over $slew_limit ps"
}
set limit_note [expr {$corner eq $judged_corner ? "limit $slew_limit ps" : "not judged at this corner"}]
puts $report "verdict $corner PASS: $summary; $limit_note"
close $report
puts "SRAM CLOCK PASS: $summary; $limit_note"
