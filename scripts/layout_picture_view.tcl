gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Misc/Scale bar" visible true

set width [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDX]]
# Cells are drawn only above a size on screen, so the scale is kept at 0.25 um a pixel or finer.
save_image -resolution [expr {min($width / 1200.0, 0.25)}] $::env(PICTURE_PNG)
exit
