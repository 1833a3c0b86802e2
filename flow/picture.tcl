# Layout picture of a level

read_db $::env(PICTURE_ODB)

# Show cells, macros, pins and blockages, without the supply straps, PICTURE_PIXELS across
proc draw_picture { } {
  set width [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDX]]
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Instances/Pins" visible true
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -resolution [expr { $width / double($::env(PICTURE_PIXELS)) }] $::env(PICTURE_PNG)
}

gui::show draw_picture false
puts "picture: wrote $::env(PICTURE_PNG)"
