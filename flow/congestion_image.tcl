# Global-route congestion map of a stage's database, routed again in this session

set odb_file $::env(IMAGE_ODB)
set png_file $::env(IMAGE_PNG)
read_db $odb_file
source flow/hooks/grt_pre.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -congestion_iterations 30 -verbose

proc draw_congestion { png_file } {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  gui::set_heatmap Routing ShowLegend 1
  gui::set_heatmap Routing rebuild
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -resolution 0.1 $png_file

  # Over the SRAMs, M6 is the only horizontal layer
  gui::set_heatmap Routing Layer M6
  gui::set_heatmap Routing rebuild
  save_image -resolution 0.1 [file rootname $png_file]_M6.png
}

gui::show "draw_congestion $png_file" false
puts "congestion picture: $png_file"
