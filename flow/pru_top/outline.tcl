# Top outline

# Take the lane size from its abstract
set lane [[ord::get_db] findMaster pru_lane]
if {$lane eq "NULL"} {
  utl::error FLW 920 "The lane abstract pru_lane is not loaded"
}
set lane_width [ord::dbu_to_microns [$lane getWidth]]
set lane_height [ord::dbu_to_microns [$lane getHeight]]

# Sum the top's own cell area
source $::env(PROJECT_ROOT)/flow/lib/cell_area.tcl
set cell_area 0.0
set lanes 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {$master eq $lane} {
    incr lanes
  } elseif {![$master isBlock]} {
    set cell_area [expr {$cell_area + [floorplan_cell_area $master]}]
  }
}
set columns [expr {($lanes + 1) / 2}]

# Set the die from the lane columns and the channel fixed at RTL freeze
# The lane rows stand against the north and south core edges, and the spine
# between them takes the rest of the height of a 2:1 die. The channel was
# widened at the freeze, from its planned 4 um, until the spine and channel
# rows held the top's cells at the target utilization, counting the buffers
# and upsizing that placement adds. Two M5 tracks of slack let every lane
# stand on the M5 track grid.
set row_height 0.270
set margin $::env(CORE_MARGIN)
set halo [lindex $::env(MACRO_PLACE_HALO) 1]
set halo_x $::env(MACRO_ROWS_HALO_X)
set placed_area [expr {$cell_area * $::env(TOP_CELL_GROWTH)}]
set track 0.048
set channel $::env(TOP_LANE_CHANNEL)
set core_width [expr {$columns * $lane_width + ($columns - 1) * $channel + 2 * $track}]
set die_width [expr {$core_width + 2 * $margin}]
set core_height [expr {round(($die_width / 2 - 2 * $margin) / $row_height) * $row_height}]
set spine [expr {$core_height - 2 * $lane_height}]
set channel_rows [expr {($columns - 1) * ($channel - 2 * $halo_x) * 2 * $lane_height}]
set utilization [expr {$placed_area / (($spine - 2 * $halo) * $core_width + $channel_rows)}]
if {$spine <= 2 * $halo} {
  utl::error FLW 921 [format "The lanes leave a spine of only %.3f um" $spine]
}
set die_height [expr {$core_height + 2 * $margin}]
set ::env(CORE_AREA) [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
utl::report [format "Top: %d lanes of %.3f x %.3f um in %d columns, channels %.3f um" \
  $lanes $lane_width $lane_height $columns $channel]
utl::report [format "Top die %.3f x %.3f um, spine %.3f um, cells %.1f um2 (%.1f um2 placed), utilization %.1f%% of the spine and channel rows against the target of %s%%" \
  $die_width $die_height $spine $cell_area $placed_area [expr {100 * $utilization}] $::env(TOP_UTILIZATION)]
