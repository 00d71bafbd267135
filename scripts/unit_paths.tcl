# Worst setup path of each unit, port bus and SRAM or partition pin at the slow corner
#   env: UNIT_DB, UNIT_SPEF, UNIT_SDC, UNIT_TABLE (output), FLOW_KIT;
#        UNIT_COLUMN_LIB (the partition's slow view) for the top,
#        UNIT_SRAMS (SRAMs a partition, 12 unless given)

proc unit_fail {message} {
    puts "UNIT PATHS FAIL: $message"
    exit 1
}

foreach name {UNIT_DB UNIT_SPEF UNIT_SDC UNIT_TABLE FLOW_KIT} {
    if {![info exists ::env($name)]} { unit_fail "$name is not set" }
}
file delete -force $::env(UNIT_TABLE)
set top [info exists ::env(UNIT_COLUMN_LIB)]
set inputs {UNIT_DB UNIT_SPEF UNIT_SDC FLOW_KIT}
if {$top} { lappend inputs UNIT_COLUMN_LIB }
foreach name $inputs {
    if {![file readable $::env($name)]} { unit_fail "$name: no file $::env($name)" }
}
source $::env(FLOW_KIT)
set_thread_count 4

# Slow corner views and the layout
foreach library [kit_liberty SS] { read_liberty $library }
if {$top} {
    read_liberty $::env(UNIT_COLUMN_LIB)
} else {
    read_liberty $kit(sram_lib)
}
read_db $::env(UNIT_DB)

# Parasitics
# A driver without parasitics counts only if its net has a load.
read_spef $::env(UNIT_SPEF)
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed] || ![regexp {Found (\d+) partially} $annotation -> partial]} {
    unit_fail "no parasitic annotation report"
}
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set pin [get_pins -quiet $name]
    if {![llength $pin]} { set pin [get_ports -quiet $name] }
    if {![llength $pin]} { unit_fail "unannotated driver $name not found" }
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        unit_fail "driver $name has loads and no parasitics"
    }
}
if {$partial > 0} { unit_fail "$partial drivers partly annotated" }

# Constraints of mode func, with the tree built
# The SPEF is read again after the SDC, because a load set once timing has
# run is only taken up by the next parasitics read.
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $::env(UNIT_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(UNIT_SPEF)

# Rows: a name and the path filters that define it
set macros [list $kit(sram) sic_column]
set launch {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] ni $macros} { lappend launch $pin }
}
if {![llength $launch]} { unit_fail "no registers" }

proc unit_cells {prefix} {
    global kit
    get_cells -quiet -filter "ref_name != $kit(sram) && ref_name != sic_column" "$prefix.*"
}

if {$top} {
    set units {u_seq u_bcast u_merge u_mon u_regs u_regs_core u_dlpipe u_rstgen}
    set port_in {rx bs dl_in ahb}
    set port_out {cx dl_out ahb}
    set pin_in {rx bs cfg rst_n}
    set pin_out {cx st}
} else {
    set units {u_stage u_apply u_update u_cbank}
    set port_in {rx bs cfg rst_n}
    set port_out {cx st}
}
set rows {}
foreach unit $units {
    lappend rows $unit [list -from $launch -to [unit_cells $unit]]
}
# The level's own registers outside the units (port, residual and output
# registers, say) have no prefix.
set own {}
foreach cell [get_cells *] {
    if {[string first . [get_full_name $cell]] < 0 && [get_property $cell ref_name] ni $macros} {
        lappend own $cell
    }
}
lappend rows own [list -from $launch -to $own]
foreach bus $port_in {
    lappend rows "in $bus" [list -from [get_ports $bus*]]
}
foreach bus $port_out {
    lappend rows "out $bus" [list -to [get_ports $bus*]]
}
if {$top} {
    set columns [get_cells -filter "ref_name == sic_column" *]
    if {[llength $columns] != 8} { unit_fail "[llength $columns] instances of sic_column, expected 8" }
    foreach bus $pin_in {
        lappend rows "column in $bus" [list -to [get_pins -of_objects $columns -filter "direction == input && name =~ $bus*"]]
    }
    foreach bus $pin_out {
        lappend rows "column out $bus" [list -through [get_pins -of_objects $columns -filter "direction == output && name =~ $bus*"]]
    }
} else {
    set srams [get_cells -filter "ref_name == $kit(sram)" *]
    set expected [expr {[info exists ::env(UNIT_SRAMS)] ? $::env(UNIT_SRAMS) : 12}]
    if {[llength $srams] != $expected} { unit_fail "[llength $srams] SRAMs, expected $expected" }
    lappend rows "sram read" [list -from $srams -to [unit_cells u_cbank]]
    lappend rows "sram in" [list -to $srams]
}

# Worst path of each row
# Launch and capture are the clock network delays of the path's two ends,
# but a port's launch is its arrival (the clock at the mean register plus
# the budget), so that a port row's data path is the block's own part.
set period [get_property [get_clocks core_clk] period]
set lines {}
lappend lines "worst setup path by unit, slow corner, mode func, core_clk period [format %.2f $period] ps"
lappend lines "layout $::env(UNIT_DB)" "parasitics $::env(UNIT_SPEF)" "constraints $::env(UNIT_SDC)" ""
set format "%-16s %8s %8s %8s %8s  %-50s %s"
lappend lines [format $format row slack data launch capture startpoint endpoint]
foreach {row filters} $rows {
    foreach filter [dict values $filters] {
        if {![llength $filter]} { unit_fail "$row: no objects to search" }
    }
    set ends [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1 {*}$filters]
    set worst ""
    foreach end $ends {
        if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} { set worst $end }
    }
    if {$worst eq ""} { unit_fail "$row: no constrained path" }
    set slack [get_property $worst slack]
    set arrival [get_property $worst arrival]
    set start [get_property $worst startpoint]
    set first [lindex [get_property $worst points] 0]
    if {![string is double -strict $slack] || ![string is double -strict $arrival] || $first eq ""} {
        unit_fail "$row: path without slack or points"
    }
    set capture_delay [expr {[$worst target_clk_delay] * 1e12}]
    if {[llength [get_ports -quiet [get_full_name $start]]]} {
        set launch_delay [get_property $first arrival]
    } else {
        set clock_pin [get_pins -of_objects [get_cells -of_objects $start] -filter "is_clock == true"]
        if {[llength $clock_pin] != 1} { unit_fail "$row: no single clock pin at [get_full_name $start]" }
        set launch_delay [get_property $clock_pin arrival_max_rise]
    }
    if {![string is double -strict $launch_delay]} { unit_fail "$row: no launch arrival at [get_full_name $start]" }
    set data [expr {$arrival - $launch_delay}]
    lappend lines [format $format $row [format %.1f $slack] [format %.1f $data] [format %.1f $launch_delay] \
        [format %.1f $capture_delay] [get_full_name $start] [get_full_name [get_property $worst endpoint]]]
}
set table [open $::env(UNIT_TABLE) w]
puts $table [join $lines \n]
close $table
