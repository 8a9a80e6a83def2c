# ==========================================================================
# image.tcl : layout picture of the placed top
# ==========================================================================

read_db build/hub/3_place.odb

gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/M5" visible true
gui::set_display_controls "Layers/M7" visible true
gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Instances/names" visible true
save_image -resolution 0.25 [file normalize build/hub/hub_place.png]

exit
