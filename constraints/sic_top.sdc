# sic_top timing constraints, in ps and fF

# Mode
# SIGNOFF_MODE is func or shift. The layout flow sets sdc_scan_free to leave scan_en and
# test_mode unconstrained in func, so that shift paths between the stitched flops also get
# hold repair.
set sdc_mode func
if {[info exists ::SIGNOFF_MODE]} {
    set sdc_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set sdc_mode $::env(SIGNOFF_MODE)
}
switch -- $sdc_mode {
    func {
        set core_period 1017.25
        set hclk_period 2500.0
    }
    shift {
        set core_period 10000.0
        set hclk_period 10000.0
    }
    default {
        error "sic_top.sdc: no mode $sdc_mode"
    }
}

# Clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test controls
if {$sdc_mode eq "func" && ![info exists ::sdc_scan_free]} {
    # Functional operation: scan shift is off.
    set_case_analysis 0 [get_ports scan_en]
    # Functional operation: test mode is off.
    set_case_analysis 0 [get_ports test_mode]
    # Functional operation: a scan flop takes its scan input only while scan_en is 1, so in func
    # nothing reads scan_in. The equivalence job proves it, holding scan_en at 0 with the scan
    # inputs left free. Their setup is not timed in func, where the partitions' chains would
    # otherwise ask for 700 um of wire in one core period; their hold stays, and mode shift
    # times them at 10 ns.
    set_false_path -setup -from [get_ports {scan_in[*]}]
} elseif {$sdc_mode eq "shift"} {
    # Scan shift: every chain shifts.
    set_case_analysis 1 [get_ports scan_en]
    # Scan shift: test mode is on, so every clock gate passes the clock.
    set_case_analysis 1 [get_ports test_mode]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets count from the registers' mean clock arrival.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set hclk_outside [at_mean_arrival hclk]

# core_clk: receive tones in
set_input_delay {*}$core_outside -max [expr {ceil(0.40 * $core_period)}] [get_ports rx_*]
set_input_delay {*}$core_outside -min 0 [get_ports rx_*]

# core_clk: basis tones in
set_input_delay {*}$core_outside -max [expr {ceil(0.45 * $core_period)}] [get_ports bs_*]
set_input_delay {*}$core_outside -min 0 [get_ports bs_*]

# core_clk: cancelled tones out
set_output_delay {*}$core_outside -max [expr {ceil(0.45 * $core_period)}] [get_ports cx_*]
set_output_delay {*}$core_outside -min 0 [get_ports cx_*]

# core_clk: downlink pass-through
set_input_delay {*}$core_outside -max [expr {ceil(0.40 * $core_period)}] [get_ports dl_in*]
set_input_delay {*}$core_outside -min 0 [get_ports dl_in*]
set_output_delay {*}$core_outside -max [expr {ceil(0.40 * $core_period)}] [get_ports dl_out*]
set_output_delay {*}$core_outside -min 0 [get_ports dl_out*]

# core_clk: scan
# Chains 0 to 16 are on core_clk, chain 17 on hclk. scan_en and test_mode count from core_clk
# alone; their paths into hclk registers are bounded as a crossing.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 17} {incr chain} {
    lappend core_scan_in [get_ports "scan_in\[$chain\]"]
    lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set test_controls [get_ports {scan_en test_mode}]
set_input_delay {*}$core_outside -max [expr {ceil(0.40 * $core_period)}] [concat $core_scan_in $test_controls]
set_input_delay {*}$core_outside -min 0 [concat $core_scan_in $test_controls]
set_output_delay {*}$core_outside -max [expr {ceil(0.40 * $core_period)}] $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out

# hclk: AHB-Lite
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[1] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]
set_input_delay {*}$hclk_outside -max [expr {ceil(0.40 * $hclk_period)}] $ahb_inputs
set_input_delay {*}$hclk_outside -min 0 $ahb_inputs

# hclk: AHB-Lite inputs that the slave does not read
# The burst type, the protection and htrans[0] reach no register, so there is no register arrival
# to count their delay from; it counts from the clock's edge at its source. Once the tree is built,
# a reference pin would make each of them an unconstrained endpoint of its own.
set ahb_unread [get_ports {ahb_htrans[0] ahb_hburst[*] ahb_hprot[*]}]
set_input_delay -clock hclk -max [expr {ceil(0.40 * $hclk_period)}] $ahb_unread
set_input_delay -clock hclk -min 0 $ahb_unread
set_output_delay {*}$hclk_outside -max [expr {ceil(0.40 * $hclk_period)}] $ahb_outputs
set_output_delay {*}$hclk_outside -min 0 $ahb_outputs

# hclk: reset
# hresetn is released synchronously to hclk and resets the register block synchronously, so it
# is timed like AHB data.
set_input_delay {*}$hclk_outside -max [expr {ceil(0.40 * $hclk_period)}] [get_ports hresetn]
set_input_delay {*}$hclk_outside -min 0 [get_ports hresetn]

# hclk: scan
set_input_delay {*}$hclk_outside -max [expr {ceil(0.40 * $hclk_period)}] [get_ports {scan_in[17]}]
set_input_delay {*}$hclk_outside -min 0 [get_ports {scan_in[17]}]
set_output_delay {*}$hclk_outside -max [expr {ceil(0.40 * $hclk_period)}] [get_ports {scan_out[17]}]
set_output_delay {*}$hclk_outside -min 0 [get_ports {scan_out[17]}]

# Core reset
# core_rst_n is asserted asynchronously and released through the reset synchronizer. It gets
# the common input delay, and its path is bounded instead of timed to core_clk: one core_clk
# period lets it reach both synchronizer flops and the cancelled-stream port well within a
# cycle. Being asynchronous it has no register arrival to follow, so its delay counts from the
# clock's edge at its source; a reference pin would add the tree's latency to a bound that
# ignores clock latency.
set_input_delay -clock core_clk -max [expr {ceil(0.40 * $core_period)}] [get_ports core_rst_n]
set_input_delay -clock core_clk -min 0 [get_ports core_rst_n]
# Asynchronous reset assertion: bounded to one core_clk period, not timed to the clock.
set_max_delay -ignore_clock_latency -from [get_ports core_rst_n] $core_period
# Asynchronous reset assertion: no removal or hold check against a clock it does not follow.
set_false_path -hold -from [get_ports core_rst_n]

# Crossings between hclk and core_clk
# The configuration image and its request go to core_clk through a two-flop synchronizer, with
# the data held until it is acknowledged. Status, monitors and the acknowledge come back to hclk
# the same way. Each path is bounded to one period of the capturing clock, so the held data
# settles before the synchronized request can take it.
# Request and held configuration into core_clk: at most one core_clk period.
set_max_delay -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk] $core_period
# Request and held configuration into core_clk: no hold check between asynchronous clocks.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]
# Acknowledge and held status into hclk: at most one hclk period.
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk] $hclk_period
# Acknowledge and held status into hclk: no hold check between asynchronous clocks.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]
