# ASAP7 views and cell choices, shared by synthesis and layout

set kit(platform) [file join $::env(FLOW_HOME) platforms asap7]
set kit(lib_dir) [file join $kit(platform) lib NLDM]
set kit(lef_dir) [file join $kit(platform) lef]

# Threshold flavours
# LVT gives the flops and the clock tree; SLVT is allowed but priced
# high in synthesis so that its share stays well under the limit.
set kit(flavours) {LVT RVT SLVT}
set kit(tag,LVT) L
set kit(tag,RVT) R
set kit(tag,SLVT) SL

proc kit_liberty {corner {flavours {}}} {
    global kit
    if {$flavours eq ""} { set flavours $kit(flavours) }
    set dates {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
    set files {}
    foreach flavour $flavours {
        foreach {group date} $dates {
            set name asap7sc7p5t_${group}_${flavour}_${corner}_nldm_${date}.lib
            if {[file exists [file join $kit(lib_dir) $name.gz]]} { append name .gz }
            lappend files [file join $kit(lib_dir) $name]
        }
    }
    return $files
}

proc kit_cell_lefs {{flavours {}}} {
    global kit
    if {$flavours eq ""} { set flavours $kit(flavours) }
    lmap flavour $flavours { file join $kit(lef_dir) asap7sc7p5t_28_$kit(tag,$flavour)_1x_220121a.lef }
}

set kit(tech_lef) [file join $kit(lef_dir) asap7_tech_1x_201209.lef]

# SRAM
set kit(sram) fakeram_256x128
set kit(sram_lef) [file join $kit(lef_dir) $kit(sram).lef]
set kit(sram_lib) [file join $kit(lib_dir) $kit(sram).lib]

# Cells kept out of synthesis
# Every flop must have a scan twin for the swap after the floorplan:
# DFFHQN* becomes SDFH*, so DFFHQx4 (no twin), the negative-edge and
# asynchronous flops and the latches are barred. The platform's own
# bars on the pin-dense *xp* and *x1p* sizes stay.
set kit(dont_use) {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4_* DFFLQx4_* DFFLQN* DFFASRHQN* DHLx* DLLx*
    SDF*
}

# Hold cells
# The delay buffers fall under the *xp* bar. HB3xp67 and HB4xp67 give 28
# and 35 ps at the fast corner for the area of a BUFx3 and a BUFx4, twice
# a buffer's delay, so a layout frees them for hold repair. The smaller
# two stay barred: repair strings them by the handful where one HB4 does.
set kit(hold_cells) {HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

# Scan twins
set kit(scan_twin) {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}

# Clock gates, inferred and instantiated
set kit(clock_gate) ICG*_ASAP7_75t_*

# Layout cells
set kit(site) asap7sc7p5t
set kit(tap) TAPCELL_ASAP7_75t_L
set kit(tie_high) {TIEHIx1_ASAP7_75t_L H}
set kit(tie_low) {TIELOx1_ASAP7_75t_L L}
set kit(port_driver) BUFx4_ASAP7_75t_L
# Fill of every flavour, since a gap must take the implant of its neighbours
set kit(fill) [concat {*}[lmap flavour $kit(flavours) {
    lmap cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} { string cat $cell _ASAP7_75t_ $kit(tag,$flavour) }
}]]
set kit(rc_script) [file join $kit(platform) setRC.tcl]
set kit(rcx_rules) [file join $kit(platform) rcx_patterns.rules]
set kit(tracks_script) [file join $kit(platform) openRoad make_tracks.tcl]
