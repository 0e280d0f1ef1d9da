# Lane outline

# Sum the cell area and the macro area with its halo
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
set macro_width 0.0
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set width [ord::dbu_to_microns [$master getWidth]]
  set height [ord::dbu_to_microns [$master getHeight]]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + ($width + 2 * $halo_x) * ($height + 2 * $halo_y)}]
    set macro_width [expr {$macro_width + $width}]
  } else {
    set cell_area [expr {$cell_area + $width * $height}]
  }
}

# Size the core so that the cells fill the area outside macros and halos to
# the target utilization. The aspect ratio is the one that makes the top a
# 2:1 rectangle, and the core must hold the SRAM row with its pin channels.
set site_width 0.054
set row_height 0.270
set utilization [expr {$::env(LANE_UTILIZATION) / 100.0}]
set core_area [expr {$cell_area / $utilization + $macro_area}]
set width [expr {sqrt($core_area * $::env(LANE_ASPECT))}]
set row_width [expr {$macro_width + 3 * $::env(LANE_PIN_CHANNEL)}]
if {$width < $row_width} {
  utl::warn FLW 900 [format "Lane core widened from %.3f to %.3f um for the SRAM row" $width $row_width]
  set width $row_width
}
set width [expr {ceil($width / $site_width) * $site_width}]
set height [expr {ceil($core_area / $width / $row_height) * $row_height}]
set margin $::env(CORE_MARGIN)
set ::env(CORE_AREA) [list $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
set ::env(DIE_AREA) [list 0 0 [expr {2 * $margin + $width}] [expr {2 * $margin + $height}]]

utl::report [format "Lane cells %.1f um2, macros with halos %.1f um2, target utilization %.0f%%" \
  $cell_area $macro_area [expr {100 * $utilization}]]
utl::report [format "Lane core %.3f x %.3f um, die %s" $width $height $::env(DIE_AREA)]
