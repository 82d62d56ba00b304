# Congestion picture

# One marker for each gcell over its capacity
foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)
set category [odb::dbMarkerCategory_fromTR [[ord::get_db] getChip] Congestion $::env(IMAGE_MARKERS)]
puts "congestion markers [$category getMarkerCount]"
gui::select_marker_category $category

gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Scale bar" visible true
set box [[ord::get_db_block] getDieArea]
set area {}
foreach value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
  lappend area [ord::dbu_to_microns $value]
}
set longest [ord::dbu_to_microns [expr {max([$box dx], [$box dy])}]]
save_image -area $area -resolution [expr {$longest / $::env(IMAGE_PIXELS)}] $::env(IMAGE_PNG)
