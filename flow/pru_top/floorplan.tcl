# Top floorplan

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_lx [ord::dbu_to_microns [$core xMin]]
set core_ly [ord::dbu_to_microns [$core yMin]]
set core_ux [ord::dbu_to_microns [$core xMax]]
set core_uy [ord::dbu_to_microns [$core yMax]]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]

# Find the lanes in index order
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "pru_lane"} {
    regexp {(\d+)} [$inst getName] -> index
    lappend lanes [list $index $inst]
  }
}
set lanes [lmap entry [lsort -integer -index 0 $lanes] {lindex $entry 1}]
set columns [expr {([llength $lanes] + 1) / 2}]
set lane_master [[lindex $lanes 0] getMaster]
set lane_width [ord::dbu_to_microns [$lane_master getWidth]]
set lane_height [ord::dbu_to_microns [$lane_master getHeight]]

# Place the lanes in two rows with their pin edges on the spine
# The north row is placed R0 and the south row MX, so every lane's pin edge
# faces the spine. The lanes stand against the north and south core edges,
# and the channels share the core width that the lanes leave. Each lane
# stands on the M5 track grid, so that its pins are on the top's tracks.
set track 0.048
set channel [expr {($core_ux - $core_lx - 2 * $track - $columns * $lane_width) / ($columns - 1)}]
set north_y [expr {floor(($core_uy - $lane_height) / $track) * $track}]
set south_y [expr {ceil($core_ly / $track) * $track}]
foreach lane $lanes {
  set index [lsearch -exact $lanes $lane]
  set column [expr {$index % $columns}]
  set x [expr {ceil(($core_lx + $column * ($lane_width + $channel)) / $track) * $track}]
  if {$index < $columns} {
    place_macro -macro_name [$lane getName] -location [list $x $north_y] -orientation R0
  } else {
    place_macro -macro_name [$lane getName] -location [list $x $south_y] -orientation MX
  }
  $lane setPlacementStatus FIRM
  utl::report [format "Lane %s at %s %s" [$lane getName] [$lane getLocation] [$lane getOrient]]
}

# Keep the channels between lane columns free of rows
# The lane halo is wider than half a channel, so no row reaches into one.
# The channels get their hard placement blockages after global placement,
# because the placer counts every blockage into each region's fixed area and
# then diverges (GPL-0307).
if {2 * $::env(MACRO_ROWS_HALO_X) < $::env(TOP_LANE_CHANNEL_MAX)} {
  utl::error FLW 924 "The lane halo leaves rows in a channel"
}

# Take the spine between the lane rows
set spine_ly [expr {$south_y + $lane_height}]
set spine_uy $north_y
utl::report [format "Spine from %.3f to %.3f um, %.3f um high" $spine_ly $spine_uy [expr {$spine_uy - $spine_ly}]]

# Hold each passing-bus stage to its place in the spine
# Stage 1 sits a quarter of the die width from the west edge and stage 2 a
# quarter from the east edge, so no unbuffered run of the bus is much longer
# than half the die. The regions guide global placement only.
set region_width $::env(TOP_PASS_REGION_WIDTH)
set halo [lindex $::env(MACRO_PLACE_HALO) 1]
foreach {stage center} [list u_pass_stage1 [expr {$die_width / 4}] u_pass_stage2 [expr {3 * $die_width / 4}]] {
  set members {}
  foreach inst [$block getInsts] {
    if {[string match $stage/* [$inst getName]]} {
      lappend members $inst
    }
  }
  if {![llength $members]} {
    utl::error FLW 922 "No instances found in $stage"
  }
  set region [odb::dbRegion_create $block $stage]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region \
    [ord::microns_to_dbu [expr {$center - $region_width / 2}]] [ord::microns_to_dbu [expr {$spine_ly + $halo}]] \
    [ord::microns_to_dbu [expr {$center + $region_width / 2}]] [ord::microns_to_dbu [expr {$spine_uy - $halo}]]
  set group [odb::dbGroup_create $region $stage]
  foreach inst $members {
    $group addInst $inst
  }
  utl::report [format "%s: %d instances in a region centred at %.1f um" $stage [llength $members] $center]
}

# Put the pins on their edges
# The AXI read port is centred on the north edge over the spine middle and
# the point output on the south edge. The passing bus enters on the west and
# leaves on the east beside the north lane row, where it runs on M6. Ring,
# clocks, resets and scan enter on the west edge at the spine.
proc pins_matching {block patterns} {
  set names {}
  foreach bterm [$block getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}
set center [expr {$die_width / 2}]
set axi_span $::env(TOP_AXI_SPAN)
set point_span $::env(TOP_POINT_SPAN)
set spine_mid [expr {($spine_ly + $spine_uy) / 2}]
set axi [pins_matching $block {axi_*}]
set point [pins_matching $block {pt_*}]
set pass_in [pins_matching $block {pass_in*}]
set pass_out [pins_matching $block {pass_out*}]
set west [pins_matching $block {ring_* *_clk *_rst_n scan_*}]
set_io_pin_constraint -pin_names $axi -region [format "top:%.3f-%.3f" [expr {$center - $axi_span / 2}] [expr {$center + $axi_span / 2}]]
set_io_pin_constraint -pin_names $point -region [format "bottom:%.3f-%.3f" [expr {$center - $point_span / 2}] [expr {$center + $point_span / 2}]]
set_io_pin_constraint -pin_names $pass_in -region [format "left:%.3f-%.3f" $spine_mid $core_uy]
set_io_pin_constraint -pin_names $pass_out -region [format "right:%.3f-%.3f" $spine_mid $core_uy]
set_io_pin_constraint -pin_names $west -region [format "left:%.3f-%.3f" [expr {$spine_ly - 20}] $spine_mid]
set placed [expr {[llength $axi] + [llength $point] + [llength $pass_in] + [llength $pass_out] + [llength $west]}]
set signals [llength [pins_matching $block *]]
if {$placed != $signals} {
  utl::error FLW 923 "$placed of $signals pins have an edge"
}
