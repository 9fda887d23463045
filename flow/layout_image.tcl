# Layout picture of a stage's database

set odb_file [expr { [info exists ::env(IMAGE_ODB)] ? $::env(IMAGE_ODB) : "$::env(RESULTS_DIR)/3_place.odb" }]
set png_file [expr { [info exists ::env(IMAGE_PNG)] ? $::env(IMAGE_PNG) : "$::env(WORK_HOME)/brezice_gdr_placed.png" }]
read_db $odb_file

gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible true
gui::set_display_controls "Misc/Instances/Blockages" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Blockages/*" visible true
if { [info exists ::env(IMAGE_LAYERS)] } {
  gui::set_display_controls "Layers/*" visible false
  foreach layer $::env(IMAGE_LAYERS) {
    gui::set_display_controls "Layers/$layer" visible true
  }
}
save_image -resolution 0.1 $png_file
puts "layout picture: $png_file"
