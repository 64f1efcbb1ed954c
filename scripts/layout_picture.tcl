# env: DB (.odb), PNG (output), PIXELS (width of the picture, default 900)
read_db $::env(DB)
set pixels [expr {[info exists ::env(PIXELS)] ? $::env(PIXELS) : 900}]
set width [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDX]]

gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Signal" visible false
gui::set_display_controls "Misc/Instances/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true
save_image -resolution [expr {$width / $pixels}] $::env(PNG)
