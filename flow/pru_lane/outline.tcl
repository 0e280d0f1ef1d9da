# Lane outline

# Sum the cell area and the macro area with its halo
source $::env(PROJECT_ROOT)/flow/lib/cell_area.tcl
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set width [ord::dbu_to_microns [$master getWidth]]
  set height [ord::dbu_to_microns [$master getHeight]]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + ($width + 2 * $halo_x) * ($height + 2 * $halo_y)}]
  } else {
    set cell_area [expr {$cell_area + [floorplan_cell_area $master]}]
  }
}

# Take the outline fixed at RTL freeze
# It was derived from the frozen RTL's cell area at the starting
# utilization, shaped so that the top is a 2:1 rectangle, and later RTL
# changes keep it.
set margin $::env(CORE_MARGIN)
lassign $::env(LANE_CORE_SIZE) width height
set ::env(CORE_AREA) [list $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
set ::env(DIE_AREA) [list 0 0 [expr {2 * $margin + $width}] [expr {2 * $margin + $height}]]

set utilization [expr {$cell_area / ($width * $height - $macro_area)}]
utl::report [format "Lane cells %.1f um2, macros with halos %.1f um2, utilization %.1f%% against the target of %s%%" \
  $cell_area $macro_area [expr {100 * $utilization}] $::env(LANE_UTILIZATION)]
utl::report [format "Lane core %.3f x %.3f um, die %.3f x %.3f um" \
  $width $height [expr {2 * $margin + $width}] [expr {2 * $margin + $height}]]
