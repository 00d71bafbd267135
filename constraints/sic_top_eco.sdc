# sic_top timing constraints of the ECO revision, in ps and fF

# Mode
# SIGNOFF_MODE is func_eco or shift_eco. Each stands on the base revision's
# mode of the same kind, read from its own constraints, so clocks, test
# controls, exceptions and crossings stay exactly those of the base.
set eco_mode func_eco
if {[info exists ::SIGNOFF_MODE]} {
    set eco_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set eco_mode $::env(SIGNOFF_MODE)
}
switch -- $eco_mode {
    func_eco { set base_mode func }
    shift_eco { set base_mode shift }
    default { error "sic_top_eco.sdc: no mode $eco_mode" }
}

# Base constraints
# The base file picks its mode from SIGNOFF_MODE, so the variable carries
# the base mode while it is read and is put back after.
set eco_caller_mode [expr {[info exists ::SIGNOFF_MODE] ? $::SIGNOFF_MODE : ""}]
set ::SIGNOFF_MODE $base_mode
set eco_base_sdc [file join [file dirname [file normalize [info script]]] sic_top.sdc]
if {![file exists $eco_base_sdc]} { set eco_base_sdc constraints/sic_top.sdc }
source $eco_base_sdc
if {$eco_caller_mode eq ""} {
    unset ::SIGNOFF_MODE
} else {
    set ::SIGNOFF_MODE $eco_caller_mode
}

# Port budgets of the revision
# Every interface is stated again here, the unchanged ones too, so that
# each port of mode func_eco has its budget in this file. Shift keeps the
# base revision's 40% of 10 ns. Delays count from the registers' mean clock
# arrival, as the base file found it ($core_outside, $hclk_outside).
if {$eco_mode eq "func_eco"} {
    # core_clk: receive tones in, 50%
    set_input_delay {*}$core_outside -max [expr {ceil(0.50 * $core_period)}] [get_ports rx_*]

    # core_clk: basis tones in, 45%
    set_input_delay {*}$core_outside -max [expr {ceil(0.45 * $core_period)}] [get_ports bs_*]

    # core_clk: cancelled tones out, 55%
    set_output_delay {*}$core_outside -max [expr {ceil(0.55 * $core_period)}] [get_ports cx_*]

    # core_clk: downlink pass-through, 40% in and out
    set_input_delay {*}$core_outside -max [expr {ceil(0.40 * $core_period)}] [get_ports dl_in*]
    set_output_delay {*}$core_outside -max [expr {ceil(0.40 * $core_period)}] [get_ports dl_out*]

    # hclk: AHB-Lite, 40% in and out
    set_input_delay {*}$hclk_outside -max [expr {ceil(0.40 * $hclk_period)}] $ahb_inputs
    set_input_delay -clock hclk -max [expr {ceil(0.40 * $hclk_period)}] $ahb_unread
    set_output_delay {*}$hclk_outside -max [expr {ceil(0.40 * $hclk_period)}] $ahb_outputs
}
