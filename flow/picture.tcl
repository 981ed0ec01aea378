# Layout picture

read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set units [$block getDbUnitsPerMicron]
set area [list 0 0 [expr {double([$die xMax]) / $units}] [expr {double([$die yMax]) / $units}]]

# Hide the supply grid, so that cells, macros and signal wires can be seen
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Scale bar" visible true
save_image -area $area -resolution 0.15 $::env(PICTURE_FILE)
puts "picture: $::env(PICTURE_FILE)"
exit
