# Layout picture

source $::env(SCRIPTS_DIR)/util.tcl
set stage [expr {[env_var_exists_and_non_empty IMAGE_STAGE] ? $::env(IMAGE_STAGE) : "3_place"}]
read_db $::env(RESULTS_DIR)/$stage.odb
set image $::env(REPORTS_DIR)/$stage.png

# Draw the macros and the cell density, without the wiring
# A density map on a fine grid keeps the picture small, where drawing every
# cell would not.
set grid $::env(IMAGE_GRID)
gui::show "
  gui::set_display_controls * visible false
  gui::set_display_controls Instances/* visible true
  gui::set_display_controls Instances/StdCells/* visible false
  gui::set_display_controls Instances/Physical/* visible false
  gui::set_display_controls {Heat Maps/Placement Density} visible true
  gui::set_heatmap Placement GridX $grid
  gui::set_heatmap Placement GridY $grid
  gui::set_heatmap Placement ShowLegend 1
  gui::set_display_controls {Misc/Scale bar} visible true
  gui::fit
  save_image -width 640 $image
" false
utl::report "Wrote $image"
