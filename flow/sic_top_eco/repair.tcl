# Repair of the paths that a routed top leaves failing, on its extraction:
# the ECO revision's routes, or the derivative's final database on sign-off's
# extraction rules

source [file join [file dirname [info script]] .. sic_top setup.tcl]
source [file join [file dirname $::env(FLOW_KIT)] top_paths.tcl]
source [file join [file dirname $::env(FLOW_KIT)] top_regions.tcl]
source [file join [file dirname [info script]] eco.tcl]
set block [ord::get_db_block]
set reports $::env(TOP_REPORTS)
set stage [file rootname [file tail $::env(STAGE_OUTPUT_DB)]]
set stem [file rootname $::env(STAGE_OUTPUT_DB)]

# Margins
# Only what fails is repaired, so that as few cells as possible change.
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0}]
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 0}]
set trim_hold [expr {[info exists ::env(ECO_TRIM_HOLD)] && $::env(ECO_TRIM_HOLD)}]

# Timing on the routed stage's extraction, or on the one that ECO_INPUT_SPEF
# names
# The constraints are read again once the wires are in, since the port
# budgets count from the registers' mean clock arrival.
set spef [file rootname $::env(STAGE_INPUT_DB)].spef
if {[info exists ::env(ECO_INPUT_SPEF)]} { set spef $::env(ECO_INPUT_SPEF) }
foreach corner {slow fast} { read_spef -corner $corner $spef }
read_sdc $::env(TOP_SDC)
set setup [corner_slack slow max]
set hold [corner_slack fast min]
set slews [sta::max_slew_violation_count]
set caps [sta::max_capacitance_violation_count]
if {$setup >= $setup_margin && $hold >= $hold_margin && $slews == 0 && $caps == 0} {
    puts "repair: setup $setup ps at slow, hold $hold ps at fast; nothing to repair, the routed layout passes on"
    write_db $::env(STAGE_OUTPUT_DB)
    write_def $::env(STAGE_OUTPUT_DEF)
    write_verilog -remove_cells [list {*}$kit(fill) $kit(tap)] $stem.v
    file copy -force $spef $stem.spef
    set channel [open $reports/${stage}_changes.txt w]
    puts $channel "setup $setup ps at slow, hold $hold ps at fast: no repair, no cell changed"
    close $channel
    exit
}

# Frozen clock network
# Its buffers and gates and their nets are kept out of repair.
set clock_cells [clock_cells]
foreach name $clock_cells { [$block findInst $name] setDoNotTouch 1 }
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} { $net setDoNotTouch 1 }
}

# Cells before repair
# Fill goes and comes back under new names, so it is left out of the count.
proc is_fill {inst} {
    global kit
    expr {[[$inst getMaster] getName] in $kit(fill)}
}
foreach inst [$block getInsts] {
    if {[is_fill $inst]} continue
    set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Repair
remove_fillers
global_route -start_incremental
set joined {}
if {$trim_hold && $setup < $setup_margin} { set joined [trim_hold_cells $setup_margin $hold_margin] }
if {$slews || $caps} { repair_design -slew_margin 0 -cap_margin 0 }
if {[corner_slack slow max] < $setup_margin} { repair_timing -setup -setup_margin $setup_margin -skip_last_gasp }
if {[corner_slack fast min] < $hold_margin} { repair_timing -hold -hold_margin $hold_margin }

# Legalizing
# Every cell that repair left as it was stands LOCKED while the new and
# resized ones are legalized, and is PLACED again after.
set added {}
set resized {}
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[is_fill $inst]} continue
    if {![info exists before($name)]} {
        lappend added $name
        continue
    }
    if {[lindex $before($name) 0] ne [[$inst getMaster] getName]} {
        lappend resized $name
        continue
    }
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
keep_regions_to_registers
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

# Moved cells, and the nets of every changed cell
set moved {}
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists before($name)] && [lindex $before($name) 1] ne [$inst getLocation]} { lappend moved $name }
}
foreach name [concat $added $resized $moved] {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        dict set touched [$net getName] $net
    }
}
foreach name $joined {
    set net [$block findNet $name]
    if {$net ne "NULL"} { dict set touched $name $net }
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
set removed [lmap name [array names before] { expr {[$block findInst $name] eq "NULL" ? $name : [continue]} }]
foreach name $clock_cells {
    if {$name in $resized || $name in $moved || $name in $removed} { flow_fail "clock cell $name changed in repair" }
    [$block findInst $name] setDoNotTouch 0
}
foreach net [$block getNets] { if {[$net getSigType] eq "CLOCK"} { $net setDoNotTouch 0 } }

global_route -end_incremental
filler_placement $kit(fill)
global_connect
check_placement -verbose

set channel [open $reports/${stage}_changes.txt w]
puts $channel "setup $setup ps at slow, hold $hold ps at fast, $slews slew and $caps capacitance violators before repair"
foreach {kind names} [list added $added resized $resized moved $moved removed $removed] {
    puts $channel "$kind [llength $names]: [lsort -dictionary $names]"
}
puts $channel "nets rewired [dict size $touched]"
close $channel

# Detailed route of the rewired nets
set markers [route_open_nets $reports/${stage}_drc.rpt]
set antennas [check_antennas -report_file $reports/${stage}_antennas.txt]
check_supplies
if {$markers || $antennas} {
    write_db ${stem}_failed.odb
    write_def ${stem}_failed.def
    flow_fail "detailed route leaves $markers markers and $antennas antenna violations"
}
write_db $::env(STAGE_OUTPUT_DB)
write_def $::env(STAGE_OUTPUT_DEF)
write_verilog -remove_cells [list {*}$kit(fill) $kit(tap)] $stem.v

# Extraction, and timing in mode func_eco
unset ::sdc_scan_free
read_sdc $::env(TOP_SDC)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit(rcx_rules)
write_spef $stem.spef
foreach corner {slow fast} { read_spef -corner $corner $stem.spef }
report_path_table $reports/${stage}_failing.txt
stage_summary $reports/${stage}_summary.txt [list "router markers $markers, antenna violations $antennas"]
