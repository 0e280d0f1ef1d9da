# Top placement

set block [ord::get_db_block]

# Block each channel between lane columns in both lane rows
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "pru_lane"} {
    lappend lanes $inst
  }
}
set count 0
foreach west $lanes {
  set west_box [$west getBBox]
  set nearest ""
  foreach east $lanes {
    set east_box [$east getBBox]
    if {[$east_box yMin] == [$west_box yMin] && [$east_box xMin] >= [$west_box xMax]
        && ($nearest eq "" || [$east_box xMin] < [[$nearest getBBox] xMin])} {
      set nearest $east
    }
  }
  if {$nearest ne ""} {
    odb::dbBlockage_create $block [$west_box xMax] [$west_box yMin] [[$nearest getBBox] xMin] [$west_box yMax]
    incr count
  }
}
utl::report "Blocked $count channels between lane columns"

# Release the regions now that global placement has put each group in place
# The detailed placer's check stops on a region (vector::_M_range_check), and
# legalization moves the groups only locally. The port buffers may be
# resized again from here on.
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    set name [$group getName]
    set x 0.0
    set members [$group getInsts]
    foreach inst $members {
      lassign [$inst getLocation] ix iy
      set x [expr {$x + $ix}]
      $inst setDoNotTouch 0
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
    utl::report [format "%s placed around x = %.1f um" $name [ord::dbu_to_microns [expr {int($x / max(1, [llength $members]))}]]]
  }
  odb::dbRegion_destroy $region
}

# Move the cells left over a lane row into the spine
# Global placement lets a few cells sit over the lanes, pulled by pins beyond
# them, and legalization would then carry them far along the spine. Each one
# moves straight across to the edge of the rows, which lie in the spine only,
# keeping its x.
set spine_ly 1e12
set spine_uy 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set spine_ly [expr {min($spine_ly, [$box yMin])}]
  set spine_uy [expr {max($spine_uy, [$box yMax])}]
}
set moved 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  set box [$inst getBBox]
  lassign [$inst getLocation] x y
  if {[$box yMin] < $spine_ly} {
    $inst setLocation $x $spine_ly
    incr moved
  } elseif {[$box yMax] > $spine_uy} {
    $inst setLocation $x [expr {$spine_uy - [$box getDY]}]
    incr moved
  }
}
utl::report "Moved $moved cells from over the lanes into the spine"
