# Layout picture

# LEF files, the DEF and the picture come in the environment
foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Show cells, macros, pins and the grid; hide the lowest wiring layers
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Misc/Instances/Pins" visible true
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Blockages/*" visible true
foreach layer {M1 M2 V1} {
  gui::set_display_controls "Layers/$layer" visible false
}
if {[info exists ::env(IMAGE_NO_POWER)]} {
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
}

# Show only the nets that IMAGE_HIGHLIGHT names, such as an edit's, highlighted
if {[info exists ::env(IMAGE_HIGHLIGHT)]} {
  gui::set_display_controls "Nets/Signal" visible false
  gui::set_display_controls "Nets/Clock" visible false
  select -type Net -name $::env(IMAGE_HIGHLIGHT) -highlight 0
}

# Size the picture to IMAGE_PIXELS across the die's longer side. The area
# must be given, since a window that was never drawn has no size.
set box [[ord::get_db_block] getDieArea]
set area {}
foreach value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
  lappend area [ord::dbu_to_microns $value]
}
set longest [ord::dbu_to_microns [expr {max([$box dx], [$box dy])}]]
save_image -area $area -resolution [expr {$longest / $::env(IMAGE_PIXELS)}] $::env(IMAGE_PNG)
