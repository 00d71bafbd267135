# Picture of the placed top, drawn by OpenROAD offscreen from the stage's DEF
#   env: FLOW_KIT, TOP_COLUMN_LEF, PICTURE_DEF, PICTURE_PNG, PICTURE_WIRES (optional)

source $::env(FLOW_KIT)
read_lef $kit(tech_lef)
foreach lef [kit_cell_lefs] { read_lef $lef }
read_lef $::env(TOP_COLUMN_LEF)
read_def $::env(PICTURE_DEF)

# Partitions, cells, pins and the placement regions, with the wires only if
# asked. The display controls exist only inside the GUI, which draws
# offscreen.
proc draw_picture {} {
    set wires [expr {[info exists ::env(PICTURE_WIRES)] && $::env(PICTURE_WIRES)}]
    gui::set_display_controls "Nets/*" visible $wires
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Misc/Regions" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    gui::set_display_controls "Misc/Detailed view" visible true
    save_image -resolution [expr {$wires ? 1.0 : 0.6}] $::env(PICTURE_PNG)
}
gui::show draw_picture false
