# Picture of a stage's DEF, drawn by OpenROAD (QT_QPA_PLATFORM=offscreen)
#   env: PICTURE_DEF, PICTURE_PNG

source flow/lib/asap7.tcl
read_lef $kit(tech_lef)
foreach lef [kit_cell_lefs] { read_lef $lef }
read_lef $kit(sram_lef)
read_def $::env(PICTURE_DEF)

gui::set_display_controls "Layers/*" visible false
foreach layer {M1 M2 M4 M5 M6} { gui::set_display_controls "Layers/$layer" visible true }
gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible true
gui::set_display_controls "Misc/Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
save_image -resolution 0.25 $::env(PICTURE_PNG)
