# Layout picture

source $::env(SCRIPTS_DIR)/util.tcl
set stage [expr {[env_var_exists_and_non_empty IMAGE_STAGE] ? $::env(IMAGE_STAGE) : "3_place"}]
read_db $::env(RESULTS_DIR)/$stage.odb

# Draw the macros and the cells of each unit in the colour of its group
# Cells outside every group and the wiring are left out, which keeps the
# picture small.
proc draw_image {path groups width} {
  gui::set_display_controls * visible false
  gui::set_display_controls Instances/* visible true
  gui::set_display_controls Instances/StdCells/* visible false
  gui::set_display_controls Instances/Physical/* visible false
  gui::set_display_controls {Misc/Scale bar} visible true
  set index 0
  foreach patterns $groups {
    set count 0
    foreach pattern $patterns {
      incr count [select -type Inst -name $pattern -highlight $index]
    }
    if {!$count} {
      utl::error FLW 930 "No instances match $patterns"
    }
    utl::report "Group $index: $count instances of $patterns"
    incr index
  }
  gui::clear_selections
  gui::fit
  save_image -width $width $path
}

set image $::env(REPORTS_DIR)/$stage.png
gui::show [list ::draw_image $image $::env(IMAGE_GROUPS) $::env(IMAGE_WIDTH)] false
utl::report "Wrote $image, [file size $image] bytes"
