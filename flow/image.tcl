# ==============================================================================
# image.tcl
# Layout and placement density pictures
# ==============================================================================

set image_dir $::env(BUILD_DIR)
set height    [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
set scale     [expr {$height / 800.0}]

gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Misc/Scale bar" visible true
save_image -resolution $scale $image_dir/3_place.png

# Density alone
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_heatmap Placement ShowLegend 1
gui::set_heatmap Placement rebuild
gui::set_display_controls "Heat Maps/Placement Density" visible true
save_image -resolution $scale $image_dir/3_place_density.png
