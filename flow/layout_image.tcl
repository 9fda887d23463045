# Layout picture of a stage's database, with the grid and wires hidden

set odb_file [expr { [info exists ::env(IMAGE_ODB)] ? $::env(IMAGE_ODB) : "$::env(RESULTS_DIR)/3_place.odb" }]
set png_file [expr { [info exists ::env(IMAGE_PNG)] ? $::env(IMAGE_PNG) : "$::env(WORK_HOME)/brezice_gdr_placed.png" }]
read_db $odb_file

proc draw_layout { png_file } {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Instances/Names" visible true
  gui::set_display_controls "Misc/Instances/Pins" visible true
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Blockages/*" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -resolution 0.1 $png_file
}

gui::show "draw_layout $png_file" false
puts "layout picture: $png_file"
