# Layout pictures

proc picture_setup {} {
  gui::clear_highlights -1
  gui::clear_selections
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
}

proc picture_resolution {width} {
  return [expr {[ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDX]] / double($width)}]
}

# Save the routed layout without the supply wires, so that the signal routes show
proc save_layout_picture {file width} {
  picture_setup
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Shape Types/*" visible true
  save_image -resolution [picture_resolution $width] $file
  puts "Pictures: wrote $file"
}

# Save the global router's congestion over the placed cells
proc save_congestion_picture {file width} {
  picture_setup
  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  gui::set_heatmap Routing ShowLegend 1
  save_image -resolution [picture_resolution $width] $file
  gui::set_display_controls "Heat Maps/Routing Congestion" visible false
  puts "Pictures: wrote $file"
}

# Run on its own, take a database and write its layout picture
if {[info exists ::env(PICTURE_ODB)]} {
  read_db $::env(PICTURE_ODB)
  gui::show "save_layout_picture $::env(PICTURE_FILE) 1200" false
}
