# Outline, partitions, rows, pins and placement regions of sic_top

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname $::env(FLOW_KIT)] scan.tcl]
set block [ord::get_db_block]

# Settings
set channel_limit 12.0
set spine_target 40.0
set margin_x_target 7.0
set margin_y_target 5.0
set row_halo 1.08
set tap_distance 25
set pin_fill 0.75
set region_density 0.5
set port_region_density 0.15
if {![info exists downlink_stage]} { set downlink_stage 0.3 }
set eco_pin_gap 40.0
if {![info exists south_pin_span]} { set south_pin_span 0 }
if {![info exists south_pin_layers]} { set south_pin_layers {M5 M7} }
if {![info exists pin_register_density]} { set pin_register_density 0 }
if {![info exists shared_stage_density]} { set shared_stage_density 0 }

# Grids
# Partitions stand on a step that every vertical routing pitch and the site
# divide (1.728 um), so their pins lie on the top's tracks.
set row_height 0.27
set x_step 1.728

# Partitions
set columns {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend columns [$inst getName] }
}
set columns [lsort -dictionary $columns]
if {[llength $columns] != 8} {
    error "floorplan: expected 8 partitions, found [llength $columns]: $columns"
}
set column_master [[$block findInst [lindex $columns 0]] getMaster]
set column_width [ord::dbu_to_microns [$column_master getWidth]]
set column_height [ord::dbu_to_microns [$column_master getHeight]]

# Outline
# Columns repeat at the largest step that keeps the channel within its
# limit; margins and spine are whole steps and rows.
set column_pitch [expr {floor(($column_width + $channel_limit) / $x_step) * $x_step}]
set channel [expr {$column_pitch - $column_width}]
set margin_x [expr {round($margin_x_target / $x_step) * $x_step}]
set margin_y [expr {round($margin_y_target / $row_height) * $row_height}]
set spine [expr {round($spine_target / $row_height) * $row_height}]
set die_width [expr {2 * $margin_x + 3 * $column_pitch + $column_width}]
set die_height [expr {2 * $margin_y + 2 * $column_height + $spine}]
set spine_bottom [expr {$margin_y + $column_height}]
set spine_top [expr {$spine_bottom + $spine}]
puts [format "floorplan: die %.3f x %.3f um, partition %.3f x %.3f um, channel %.3f um, spine %.3f um" \
    $die_width $die_height $column_width $column_height $channel $spine]

initialize_floorplan -site $kit(site) \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]
source $kit(tracks_script)
top_routing_layers

# Partition rows
# Columns 0 to 3 stand west to east in the north row, R0 with their pin edge
# down; columns 4 to 7 in the south row, mirrored (MX) with the pin edge up.
foreach name $columns {
    set index [scan [string range $name [string length [string trimright $name 0123456789]] end] %d]
    set x [expr {$margin_x + ($index % 4) * $column_pitch}]
    if {$index < 4} {
        place_macro -macro_name $name -location [list $x $spine_top] -orientation R0 -exact
    } else {
        place_macro -macro_name $name -location [list $x $margin_y] -orientation MX -exact
    }
    [$block findInst $name] setPlacementStatus FIRM
}
check_macros {R0 MX}

# Spine rows
# Row pieces in the channels are too short for a tap and are dropped, so
# standard cells can only go into the spine.
tapcell -distance $tap_distance -tapcell_master $kit(tap) -endcap_master $kit(tap) \
    -halo_width_x $row_halo -halo_width_y $row_halo -row_min_width 14

# Pins
# Horizontal pins use M4 and M6 at two tracks apart; a bus takes the edge
# length that fills those places to pin_fill.
set pins_per_um [expr {1.0 / (2 * 0.048) + 1.0 / (2 * 0.064)}]
proc pin_span {ports} {
    upvar pins_per_um pins_per_um pin_fill pin_fill
    expr {[llength $ports] / ($pins_per_um * $pin_fill)}
}

# West edge, from the spine's south side: cancelled tones, downlink in,
# receive tones. The downlink keeps the same height at both edges.
set rx_ports [get_ports rx_*]
set cx_ports [get_ports cx_*]
set dl_in_ports [get_ports dl_in*]
set bs_ports [get_ports bs_*]
set dl_out_ports [get_ports dl_out*]
set low [expr {$spine_bottom + $row_halo}]
set cx_top [expr {$low + [pin_span $cx_ports]}]
set dl_top [expr {$cx_top + [pin_span $dl_in_ports]}]
set rx_top [expr {$dl_top + [pin_span $rx_ports]}]
if {$rx_top > $spine_top - $row_halo} {
    error "floorplan: west pins need [format %.1f [expr {$rx_top - $low}]] um, more than the spine"
}
set_io_pin_constraint -pin_names $cx_ports -region left:$low-$cx_top
set_io_pin_constraint -pin_names $dl_in_ports -region left:$cx_top-$dl_top
set_io_pin_constraint -pin_names $rx_ports -region left:$dl_top-$rx_top

# East edge: basis tones low, then the downlink out level with dl_in. The
# stretch just north of dl_out is left free for the revision that moves it
# 40 um north.
set dl_out_bottom [expr {$dl_top - [pin_span $dl_out_ports]}]
set bs_bottom [expr {$dl_out_bottom - [pin_span $bs_ports]}]
if {$bs_bottom < $low} {
    error "floorplan: east pins need [format %.1f [expr {$dl_top - $bs_bottom}]] um, more than the spine"
}
set_io_pin_constraint -pin_names $bs_ports -region right:$bs_bottom-$dl_out_bottom
set_io_pin_constraint -pin_names $dl_out_ports -region right:$dl_out_bottom-$dl_top
set eco_top [expr {$dl_top + $eco_pin_gap}]

# South edge: core_clk at the centre, below the middle channel of the south
# row; AHB-Lite, hclk, resets and scan beside it within the channel, or
# within south_pin_span where a grade sets it (the supply stage spreads
# them there).
set centre [expr {$die_width / 2}]
set south_ports [get_ports {ahb_* hclk core_rst_n hresetn scan_* test_mode}]
set south_half [expr {max([pin_span $south_ports], $channel, $south_pin_span) / 2}]
place_pin -pin_name core_clk -layer M5 -location [list $centre 0] -force_to_die_boundary
set_io_pin_constraint -pin_names $south_ports \
    -region bottom:[expr {$centre - $south_half}]-[expr {$centre + $south_half}]

place_pins -hor_layers {M4 M6} -ver_layers $south_pin_layers -exclude right:$dl_top-$eco_top

# Scan flops
# Every flop but the reset synchronizer's, which has an asynchronous clear
# and no scan twin, becomes its scan twin. This comes before the regions
# are filled, since a swapped flop is a new instance.
set swapped [scan_swap $kit(scan_twin) scan_en]
puts "floorplan: $swapped flops swapped to scan flops"
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL|DLL)} $master] && ![string match DFFASRHQN* $master]} {
        flow_fail "[$inst getName] ($master) has no scan twin"
    }
}

# Clock gates
# Synthesis ties every inferred gate's SE low. It goes to test_mode instead,
# so that the gated registers see the clock while their chains shift.
set gates [scan_clock_gates $kit(clock_gate) SE test_mode]
puts "floorplan: $gates clock gates take test_mode on SE"

# Placement regions
# Each region spans the spine rows and is wide enough for its registers at
# the density given; the cells named stay inside, others may join them.
proc spine_region {name insts x_centre density} {
    upvar block block spine_bottom spine_bottom spine_top spine_top row_halo row_halo
    upvar margin_x margin_x die_width die_width
    set area 0.0
    foreach inst $insts {
        set master [$inst getMaster]
        set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
    set low [expr {$spine_bottom + $row_halo}]
    set high [expr {$spine_top - $row_halo}]
    set width [expr {$area / $density / ($high - $low)}]
    set left [expr {max($margin_x, min($x_centre - $width / 2, $die_width - $margin_x - $width))}]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [ord::microns_to_dbu $left] [ord::microns_to_dbu $low] \
        [ord::microns_to_dbu [expr {$left + $width}]] [ord::microns_to_dbu $high]
    set group [odb::dbGroup_create $region $name]
    foreach inst $insts { $group addInst $inst }
    puts [format "floorplan: region %s, %d registers, x %.1f to %.1f um" $name [llength $insts] $left [expr {$left + $width}]]
}

# Port registers
# The registers that a port's net reaches through buffers and inverters only.
# The log gives each region's count, which shows a port that reached none.
proc port_registers {ports} {
    upvar block block
    set found {}
    foreach port $ports {
        set bterm [$block findBTerm [get_full_name $port]]
        set side [$bterm getIoType]
        set nets [list [$bterm getNet]]
        while {[llength $nets]} {
            set nets [lassign $nets net]
            foreach iterm [$net getITerms] {
                if {[$iterm getIoType] ne $side} continue
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {[$master isSequential]} {
                    lappend found $inst
                    continue
                }
                set signals [lmap pin [$inst getITerms] { expr {[$pin getSigType] eq "SIGNAL" ? $pin : [continue]} }]
                if {[$master isBlock] || [llength $signals] != 2} continue
                foreach pin $signals {
                    if {$pin ne $iterm && [$pin getNet] ne "NULL"} { lappend nets [$pin getNet] }
                }
            }
        }
    }
    lsort -unique $found
}

# Downlink stages
# They stand at 30% and 70% of the width rather than at exact thirds, since
# the two port segments keep only 60% of the period after the port budgets.
spine_region dl_stage1 [port_registers $dl_in_ports] [expr {$die_width * $downlink_stage}] $region_density
spine_region dl_stage2 [port_registers $dl_out_ports] [expr {$die_width * (1 - $downlink_stage)}] $region_density

# Tone port registers next to their pins
# Hold repair puts its buffers into the region of the register that they
# delay, and every input port register needs two or three of them, since
# its delay counts from the mean clock arrival with the early derate.
spine_region west_ports [concat [port_registers $rx_ports] [port_registers $cx_ports]] 0 $port_region_density
spine_region east_ports [port_registers $bs_ports] $die_width $port_region_density

# Partition pin registers
# Where pin_register_density is set, the registers that drive a partition's
# input pins or take its output pins stand at those pins: the spine's half
# beside the partition, across the pins of one bus. A register shared by
# two partitions (the merge's pair stage) stands midway between their pins.
# The long wires then lie between the spine's own stages, which have the
# whole period, and a pin's wire keeps to the partition budget.
proc pin_edge_registers {iterm} {
    set found {}
    set input [expr {[$iterm getIoType] eq "INPUT"}]
    set todo [list [list [$iterm getNet] 0]]
    while {[llength $todo]} {
        set todo [lassign $todo item]
        lassign $item net gates
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        foreach other [$net getITerms] {
            if {$other eq $iterm || [$other getIoType] eq ($input ? "INPUT" : "OUTPUT")} continue
            set inst [$other getInst]
            set master [$inst getMaster]
            if {[$master isBlock]} continue
            if {[$master isSequential]} {
                lappend found $inst
                continue
            }
            set signals [lmap pin [$inst getITerms] { expr {[$pin getSigType] eq "SIGNAL" ? $pin : [continue]} }]
            set buffer [expr {[llength $signals] == 2}]
            if {$input && !$buffer} continue
            if {!$buffer && $gates > 0} continue
            foreach pin $signals {
                if {$pin ne $other && [$pin getIoType] eq ($input ? "INPUT" : "OUTPUT")} {
                    lappend todo [list [$pin getNet] [expr {$gates + !$buffer}]]
                }
            }
        }
    }
    lsort -unique $found
}

if {$pin_register_density > 0} {
    set pin_groups {rx_ bs_ cfg_ rst_n cx_ st_}
    set reached [dict create]
    foreach name $columns {
        set inst [$block findInst $name]
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            set group ""
            foreach prefix $pin_groups {
                if {[string match $prefix* $pin]} { set group [string trimright $prefix _] }
            }
            if {$group eq ""} continue
            set box [$iterm getBBox]
            set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
            foreach register [pin_edge_registers $iterm] {
                if {[$register getGroup] ne "NULL"} continue
                dict lappend reached $register [list $name $group $x]
            }
        }
    }

    # One region for each bus and set of partitions. A register that more
    # than two partitions reach is left free. A pair's registers stand in a
    # region no wider than they need, midway between their two partitions'
    # pins, since any point on the way between the pins gives the same
    # wire length and the placer would not keep to the middle.
    set regions [dict create]
    set region_pins [dict create]
    dict for {register pins} $reached {
        set names [lsort -unique [lmap pin $pins { lindex $pin 0 }]]
        if {[llength $names] > 2} continue
        set key [list $names [lsort -unique [lmap pin $pins { lindex $pin 1 }]]]
        dict lappend regions $key $register
        foreach pin $pins { dict set region_pins $key [lindex $pin 0] [lindex $pin 2] 1 }
    }

    # Bands and boxes
    # Each half of the spine is split in two bands: the input registers take
    # the one beside the partitions' pins, the output registers the inner
    # one, so that a pair's region midway between two partitions stays off
    # their input regions. A region leaves out the x range that an earlier
    # region of its band, or of the whole spine, already holds.
    set low [expr {$spine_bottom + $row_halo}]
    set high [expr {$spine_top - $row_halo}]
    set quarter [expr {($high - $low) / 4}]
    set bands [dict create \
        north,input [list [expr {$high - $quarter}] $high] north,output [list [expr {$high - 2 * $quarter}] [expr {$high - $quarter}]] \
        south,input [list $low [expr {$low + $quarter}]] south,output [list [expr {$low + $quarter}] [expr {$low + 2 * $quarter}]] \
        both,input [list $low $high] both,output [list $low $high]]
    proc held_ranges {low_y high_y} {
        set ranges {}
        foreach region [[ord::get_db_block] getRegions] {
            foreach box [$region getBoundaries] {
                if {[$box yMax] <= [ord::microns_to_dbu $low_y] || [$box yMin] >= [ord::microns_to_dbu $high_y]} continue
                lappend ranges [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]]
            }
        }
        return $ranges
    }
    proc free_ranges {low_x high_x held} {
        set free [list [list $low_x $high_x]]
        foreach range $held {
            lassign $range cut_low cut_high
            set pieces {}
            foreach piece $free {
                lassign $piece piece_low piece_high
                if {$cut_high <= $piece_low || $cut_low >= $piece_high} {
                    lappend pieces $piece
                    continue
                }
                if {$cut_low > $piece_low} { lappend pieces [list $piece_low $cut_low] }
                if {$cut_high < $piece_high} { lappend pieces [list $cut_high $piece_high] }
            }
            set free $pieces
        }
        lmap piece $free { expr {[lindex $piece 1] - [lindex $piece 0] >= 2.0 ? $piece : [continue]} }
    }

    set least_width 6.0
    set region_centres [dict create]
    set stage_centres [dict create]
    dict for {key registers} $regions {
        lassign $key names groups
        set centres {}
        set span 0.0
        foreach name $names {
            set xs [dict keys [dict get $region_pins $key $name]]
            set low_pin [tcl::mathfunc::min {*}$xs]
            set high_pin [tcl::mathfunc::max {*}$xs]
            lappend centres [expr {($low_pin + $high_pin) / 2}]
            set span [expr {max($span, $high_pin - $low_pin)}]
        }
        set centre [expr {[tcl::mathop::+ {*}$centres] / [llength $centres]}]
        set rows [lsort -unique [lmap name $names { expr {[string index $name end] < 4 ? "north" : "south"} }]]
        if {[llength $rows] > 1} { set rows both }
        set side [expr {[lsearch -regexp $groups {^(cx|st)$}] >= 0 ? "output" : "input"}]
        lassign [dict get $bands $rows,$side] low_y high_y

        set area 0.0
        foreach register $registers {
            set master [$register getMaster]
            set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        }
        set needed [expr {$area / $pin_register_density / ($high_y - $low_y)}]
        set width [expr {max([llength $names] > 1 ? 0 : $span, 1.1 * $needed, $least_width)}]
        set low_x [expr {max($margin_x, $centre - $width / 2)}]
        set high_x [expr {min($die_width - $margin_x, $centre + $width / 2)}]
        set pieces [free_ranges $low_x $high_x [held_ranges $low_y $high_y]]
        set room [tcl::mathop::+ 0.0 {*}[lmap piece $pieces { expr {[lindex $piece 1] - [lindex $piece 0]} }]]
        if {$room < $needed} {
            flow_fail [format "pin registers of %s %s: %.1f um of their band free, %.1f um needed" $names $groups $room $needed]
        }

        set region_name pins_[join [lmap name $names { string index $name end }] _]_[join $groups _]
        set region [odb::dbRegion_create $block $region_name]
        $region setRegionType INCLUSIVE
        foreach piece $pieces {
            odb::dbBox_create $region [ord::microns_to_dbu [lindex $piece 0]] [ord::microns_to_dbu $low_y] \
                [ord::microns_to_dbu [lindex $piece 1]] [ord::microns_to_dbu $high_y]
        }
        set group [odb::dbGroup_create $region $region_name]
        foreach register $registers { $group addInst $register }
        puts [format "floorplan: region %s, %d registers, x %s um, y %.1f to %.1f um" $region_name [llength $registers] \
            [join [lmap piece $pieces { format "%.1f to %.1f" {*}$piece }] ", "] $low_y $high_y]
        dict set region_centres $key $centre
    }

    # Shared stages
    # Where shared_stage_density is set, a register that feeds the input
    # registers of four partitions or more (the broadcast's shared stage)
    # stands in the spine's middle half, at the mean of the regions that it
    # feeds, so that its hop to the farthest partition is about half the
    # spine rather than all of it.
    if {$shared_stage_density > 0} {
        set fed [dict create]
        dict for {key registers} $regions {
            lassign $key names groups
            if {[lsearch -regexp $groups {^(cx|st)$}] >= 0} continue
            foreach register $registers {
                set data [$register findITerm D]
                if {$data eq "NULL"} continue
                foreach driver [pin_edge_registers $data] {
                    if {[$driver getGroup] ne "NULL"} continue
                    dict lappend fed $driver [list {*}$names [dict get $region_centres $key] $groups]
                }
            }
        }
        set stages [dict create]
        dict for {driver loads} $fed {
            set names [lsort -unique [concat {*}[lmap load $loads { lrange $load 0 end-2 }]]]
            if {[llength $names] < 4} continue
            set groups [lsort -unique [concat {*}[lmap load $loads { lindex $load end }]]]
            dict lappend stages $groups $driver
            foreach load $loads { dict lappend stage_centres $groups [lindex $load end-1] }
        }
        set low_y [expr {$low + $quarter}]
        set high_y [expr {$high - $quarter}]
        dict for {groups registers} $stages {
            set centres [dict get $stage_centres $groups]
            set centre [expr {[tcl::mathop::+ {*}$centres] / [llength $centres]}]
            set area 0.0
            foreach register $registers {
                set master [$register getMaster]
                set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
            }
            set needed [expr {$area / $shared_stage_density / ($high_y - $low_y)}]
            set width [expr {max(1.1 * $needed, $least_width)}]
            set pieces [free_ranges [expr {$centre - $width / 2}] [expr {$centre + $width / 2}] [held_ranges $low_y $high_y]]
            set room [tcl::mathop::+ 0.0 {*}[lmap piece $pieces { expr {[lindex $piece 1] - [lindex $piece 0]} }]]
            if {$room < $needed} {
                flow_fail [format "shared stage of %s: %.1f um of its band free, %.1f um needed" $groups $room $needed]
            }
            set region_name shared_[join $groups _]
            set region [odb::dbRegion_create $block $region_name]
            $region setRegionType INCLUSIVE
            foreach piece $pieces {
                odb::dbBox_create $region [ord::microns_to_dbu [lindex $piece 0]] [ord::microns_to_dbu $low_y] \
                    [ord::microns_to_dbu [lindex $piece 1]] [ord::microns_to_dbu $high_y]
            }
            set group [odb::dbGroup_create $region $region_name]
            foreach register $registers { $group addInst $register }
            puts [format "floorplan: region %s, %d registers, x %s um, y %.1f to %.1f um" $region_name [llength $registers] \
                [join [lmap piece $pieces { format "%.1f to %.1f" {*}$piece }] ", "] $low_y $high_y]
        }
    }
}

write_db $::env(STAGE_OUTPUT_DB)
write_def $::env(STAGE_OUTPUT_DEF)
