# sic_column timing constraints, in ps and fF

# Mode
# SIGNOFF_MODE is func or shift. The layout flow and synthesis set
# sdc_scan_free to leave scan_en and test_mode unconstrained in func, so
# that shift paths between the stitched flops also get hold repair and
# scan_en gets a buffer tree.
set sdc_mode func
if {[info exists ::SIGNOFF_MODE]} {
    set sdc_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set sdc_mode $::env(SIGNOFF_MODE)
}
set scan_free [expr {[info exists ::sdc_scan_free] || [info exists ::env(SDC_SCAN_FREE)]}]
if {$sdc_mode ni {func shift}} { error "sic_column.sdc: no mode $sdc_mode" }

# core_clk
set core_period 1017.25
if {$sdc_mode eq "shift"} { set core_period 10000.0 }
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM has one view for every corner, so it gets 10% on its own.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# Test mode
set test_ports [get_ports {scan_en test_mode}]
if {$sdc_mode eq "func" && !$scan_free} {
    # Mission mode: scan shifting is off and the clock gates obey their enable.
    set_case_analysis 0 $test_ports
} elseif {$sdc_mode eq "shift"} {
    # Shift mode: every flop takes its scan input and every clock gate is open.
    set_case_analysis 1 $test_ports
}

# Drivers and loads
# The partition's timing views are written without the input drivers, since
# a view would count the driver into every arc (sdc_no_drivers).
if {![info exists ::sdc_no_drivers]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# Port budgets
# Inputs leave a broadcast register on the spine and outputs reach a merge
# register there, so each side gets a fixed share of the period.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set data_inputs [get_ports {rst_n rx_* bs_* cfg_*}]
set data_outputs [get_ports {cx_* st_*}]
set scan_inputs [get_ports {scan_en test_mode scan_in*}]
set scan_outputs [get_ports {scan_out*}]

if {$sdc_mode eq "shift"} {
    set input_share 0.40
    set output_share 0.40
} else {
    set input_share 0.35
    set output_share 0.35
}
set_input_delay {*}$outside -max [expr {$input_share * $core_period}] $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max [expr {$output_share * $core_period}] $data_outputs
set_output_delay {*}$outside -min 0 $data_outputs

# Scan ports
set_input_delay {*}$outside -max [expr {0.40 * $core_period}] $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max [expr {0.40 * $core_period}] $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs
