# sic_top timing constraints of the 1,105.92 MHz speed grade, in ps and fF

# Standard grade
# The grade shares every constraint of the standard grade but the core
# period. Its file is read first, and in mode func the core clock is then
# defined again at the grade's period, with every delay and bound that
# counts in that period given again.
set grade_base_sdc [file join [file dirname [file normalize [info script]]] sic_top.sdc]
if {![file exists $grade_base_sdc]} { set grade_base_sdc constraints/sic_top.sdc }
source $grade_base_sdc

if {$sdc_mode eq "func"} {
    # core_clk
    set core_period 904.22
    create_clock -name core_clk -period $core_period [get_ports core_clk]
    set_clock_uncertainty -setup 30 [get_clocks core_clk]
    set_clock_uncertainty -hold 8 [get_clocks core_clk]

    # core_clk: port budgets, the standard grade's shares of the period
    set_input_delay {*}$core_outside -max [expr {ceil(0.40 * $core_period)}] [get_ports rx_*]
    set_input_delay {*}$core_outside -min 0 [get_ports rx_*]
    set_input_delay {*}$core_outside -max [expr {ceil(0.45 * $core_period)}] [get_ports bs_*]
    set_input_delay {*}$core_outside -min 0 [get_ports bs_*]
    set_output_delay {*}$core_outside -max [expr {ceil(0.45 * $core_period)}] [get_ports cx_*]
    set_output_delay {*}$core_outside -min 0 [get_ports cx_*]
    set_input_delay {*}$core_outside -max [expr {ceil(0.40 * $core_period)}] [get_ports dl_in*]
    set_input_delay {*}$core_outside -min 0 [get_ports dl_in*]
    set_output_delay {*}$core_outside -max [expr {ceil(0.40 * $core_period)}] [get_ports dl_out*]
    set_output_delay {*}$core_outside -min 0 [get_ports dl_out*]
    set_input_delay {*}$core_outside -max [expr {ceil(0.40 * $core_period)}] [concat $core_scan_in $test_controls]
    set_input_delay {*}$core_outside -min 0 [concat $core_scan_in $test_controls]
    set_output_delay {*}$core_outside -max [expr {ceil(0.40 * $core_period)}] $core_scan_out
    set_output_delay {*}$core_outside -min 0 $core_scan_out

    # Core reset
    set_input_delay -clock core_clk -max [expr {ceil(0.40 * $core_period)}] [get_ports core_rst_n]
    set_input_delay -clock core_clk -min 0 [get_ports core_rst_n]
    # Asynchronous reset assertion: bounded to one core_clk period of the grade, not timed to the clock.
    set_max_delay -ignore_clock_latency -from [get_ports core_rst_n] $core_period

    # Request and held configuration into core_clk: at most one core_clk period of the grade.
    set_max_delay -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk] $core_period
}
