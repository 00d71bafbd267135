# Picture of a stage's DEF, drawn by OpenROAD (QT_QPA_PLATFORM=offscreen)
#   env: PICTURE_DEF, PICTURE_PNG, PICTURE_WIRES (1 to draw the routing),
#        PICTURE_RESOLUTION (um a pixel, 0.4 unless given)

source flow/lib/asap7.tcl
read_lef $kit(tech_lef)
foreach lef [kit_cell_lefs] { read_lef $lef }
read_lef $kit(sram_lef)
read_def $::env(PICTURE_DEF)

# Cells, macros, pins and blockages, and the wires if asked for
# The display controls exist only inside the GUI, which draws offscreen.
proc draw_picture {} {
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Shape Types/*" visible true
    set wires [expr {[info exists ::env(PICTURE_WIRES)] && $::env(PICTURE_WIRES)}]
    gui::set_display_controls "Shape Types/Routing/*" visible $wires
    gui::set_display_controls "Nets/*" visible $wires
    gui::set_display_controls "Instances/Physical/*" visible [expr {!$wires}]
    gui::set_display_controls "Misc/Instances/Blockages" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    gui::set_display_controls "Misc/Detailed view" visible true

    # Units in colours: stage, apply, update, cbank
    foreach {group unit} {0 u_stage 1 u_apply 2 u_update 3 u_cbank} {
        select -type Inst -name "${unit}.*" -highlight $group
    }
    set resolution [expr {[info exists ::env(PICTURE_RESOLUTION)] ? $::env(PICTURE_RESOLUTION) : 0.4}]
    save_image -resolution $resolution $::env(PICTURE_PNG)
}
gui::show draw_picture false
