# sic_column session: views, design and constraints
#   env: FLOW_INPUT (netlist .v or database .odb), FLOW_CORNER

source flow/lib/asap7.tcl
source flow/lib/checks.tcl
source tools/pnr_hooks.tcl
set_thread_count 4

read_lef $kit(tech_lef)
foreach lef [kit_cell_lefs] { read_lef $lef }
read_lef $kit(sram_lef)

# Corners: slow alone unless FLOW_CORNER names another (FF, TT), or
# FLOW_CORNERS lists several for the repairs after the clock tree. The SRAM
# has one view, which serves every corner.
set corner SS
if {[info exists ::env(FLOW_CORNER)]} { set corner $::env(FLOW_CORNER) }
set corners [list $corner]
if {[info exists ::env(FLOW_CORNERS)]} { set corners $::env(FLOW_CORNERS) }
if {[llength $corners] > 1} {
    define_corners {*}$corners
    foreach corner $corners {
        foreach library [concat [kit_liberty $corner] [list $kit(sram_lib)]] { read_liberty -corner $corner $library }
    }
    set corner [lindex $corners 0]
} else {
    foreach library [kit_liberty $corner] { read_liberty $library }
    read_liberty $kit(sram_lib)
}

if {[file extension $::env(FLOW_INPUT)] eq ".odb"} {
    read_db $::env(FLOW_INPUT)
} else {
    read_verilog $::env(FLOW_INPUT)
    link_design sic_column
}

set ::sdc_scan_free 1
strict_queries
read_sdc constraints/sic_column.sdc

# Wire values
# Clock nets are routed on M5 and above, so they are estimated with M5's
# values, not the platform's clock average.
source $kit(rc_script)
set_wire_rc -clock -layer M5

# SRAM orientations that the stages accept
if {![info exists sram_orientations]} { set sram_orientations {R0 MY} }

set_dont_use $kit(dont_use)
unset_dont_use SDF*

# Routing layers
# The partition routes up to M6; the top owns M7 and above. A netlist has
# no tracks until the floorplan, which sets the layers itself.
proc column_routing_layers {} {
    set_routing_layers -signal M2-M6 -clock M4-M6
}
if {[file extension $::env(FLOW_INPUT)] eq ".odb"} { column_routing_layers }

# SRAM clock arrival against the flops' mean, at each corner, with the
# slew at the slowest corner; the flops' mean is the one port budgets use.
proc report_sram_clock {corners file} {
    set report [open $file w]
    set pins [get_pins -of_objects [get_cells -filter "ref_name == fakeram_256x128" *] -filter "name == clk"]
    foreach corner $corners {
        set mean [mean_clock_arrival core_clk $corner]
        puts $report [format "%s flops' mean %.1f ps" $corner $mean]
        foreach pin $pins {
            set name [get_full_name $pin]
            with_output_to_variable text { report_arrival -scene $corner -digits 1 $pin }
            if {![regexp {\(core_clk \^\) r (\S+):(\S+)} $text -> early late]} { flow_fail "no arrival at $name" }
            set arrival [expr {($early + $late) / 2}]
            set slew [get_property $pin slew_max_rise]
            puts $report [format "%s %-44s %.1f ps, %+.1f ps from the mean, slew %.1f ps at the slowest corner" \
                $corner $name $arrival [expr {$arrival - $mean}] $slew]
        }
    }
    close $report
}
