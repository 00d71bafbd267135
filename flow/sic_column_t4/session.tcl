# sic_column_t4 session: the standard partition's stage scripts with the
# four-tap derivative's settings
#   env: GRADE_STAGE (the standard stage script), and the stage's own;
#        T4_SRAM_ARRANGEMENT (upright or rotated, default upright)

source flow/lib/grade.tcl

# SRAM arrangement
# The row keeps the twelve SRAMs of taps 0 to 2, in the standard
# partition's order. The fourth tap's four SRAMs stand beside the logic
# band, two at each short end: upright as a facing pair under the row's end
# pair, with a corridor between them for the row's channel mouths and the
# pair's clock gates, or rotated, their pin edges facing across a channel
# of their own at the band's mid height.
set sram_arrangement upright
if {[info exists ::env(T4_SRAM_ARRANGEMENT)]} { set sram_arrangement $::env(T4_SRAM_ARRANGEMENT) }
if {$sram_arrangement ni {upright rotated}} { error "no SRAM arrangement $sram_arrangement" }
set sram_band_pattern {g_tap\\?\[3\\?\]}
set sram_band_channel 10.48
set sram_band_corridor 8.64
set sram_step 2.16

proc t4_band_pairs {srams width height sram_width sram_height} {
    global sram_arrangement sram_band_pattern sram_band_channel sram_band_corridor sram_step
    set band [lmap name $srams { if {![regexp $sram_band_pattern $name]} continue; set name }]
    if {[llength $band] != 4} { error "[llength $band] SRAMs of the fourth tap, expected 4" }
    lassign $band west_first west_second east_first east_second
    set row_bottom [expr {$height - $sram_height}]

    if {$sram_arrangement eq "upright"} {
        set top [expr {floor(($row_bottom - $sram_band_corridor) / $sram_step) * $sram_step}]
        set y [expr {$top - $sram_height}]
        set east [expr {$width - 2 * $sram_width - $sram_band_channel}]
        return [list \
            [list $west_first 0 $y MY $west_second [expr {$sram_width + $sram_band_channel}] $y R0] \
            [list $east_first $east $y MY $east_second [expr {$east + $sram_width + $sram_band_channel}] $y R0]]
    }

    # Rotated: each pair's upper SRAM faces down and its lower one up, with
    # rd_out toward the middle of the band and the clock and control pins at
    # the outer edge.
    set band_top [expr {$row_bottom - $sram_step}]
    set stack [expr {2 * $sram_width + $sram_band_channel}]
    set low [expr {round(($band_top - $stack) / 2 / 0.048) * 0.048}]
    set high [expr {$low + $sram_width + $sram_band_channel}]
    set east [expr {$width - $sram_height}]
    return [list \
        [list $west_first 0 $high R90 $west_second 0 $low MYR90] \
        [list $east_first $east $high MXR90 $east_second $east $low R270]]
}
set sram_band_arrangement t4_band_pairs
if {$sram_arrangement eq "rotated"} { set sram_orientations {R0 MY R90 MYR90 MXR90 R270} }

# Clock tree stage
# The inverters that the placement's setup repair strung in pairs go with
# its buffers, and the stage rebuilds what the built tree needs. The routed
# partition then has some 850 cells fewer, which keeps it under its goal.
set cts_remove_inverter_pairs 1

# Global route
# The pins of a pair beside the band leave its channel on M6 over the pair's
# back SRAM, where M6 is the only free horizontal layer, so M6 keeps more
# of its tracks for global routing than the layers below.
set groute_adjustments {M2-M5 0.25 M6 0.15}

grade_stage $::env(GRADE_STAGE)
