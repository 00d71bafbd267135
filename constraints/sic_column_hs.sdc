# sic_column timing constraints of the 1,105.92 MHz speed grade, in ps and fF

# Standard grade
# The grade shares every constraint of the standard grade but the core
# period. Its file is read first, and in mode func the core clock is then
# defined again at the grade's period, with every delay that counts in that
# period given again.
set grade_base_sdc [file join [file dirname [file normalize [info script]]] sic_column.sdc]
if {![file exists $grade_base_sdc]} { set grade_base_sdc constraints/sic_column.sdc }
source $grade_base_sdc

# core_clk
if {$sdc_mode eq "func"} {
    set core_period 904.22
    create_clock -name core_clk -period $core_period [get_ports core_clk]
    set_clock_uncertainty -setup 30 [get_clocks core_clk]
    set_clock_uncertainty -hold 8 [get_clocks core_clk]

    # Port budgets, the standard grade's shares of the period
    set_input_delay {*}$outside -max [expr {$input_share * $core_period}] $data_inputs
    set_input_delay {*}$outside -min 0 $data_inputs
    set_output_delay {*}$outside -max [expr {$output_share * $core_period}] $data_outputs
    set_output_delay {*}$outside -min 0 $data_outputs
    set_input_delay {*}$outside -max [expr {0.40 * $core_period}] $scan_inputs
    set_input_delay {*}$outside -min 0 $scan_inputs
    set_output_delay {*}$outside -max [expr {0.40 * $core_period}] $scan_outputs
    set_output_delay {*}$outside -min 0 $scan_outputs
}
