# Top placement

set block [ord::get_db_block]

# Stitch the scan chains on the global placement
source $::env(PROJECT_ROOT)/flow/lib/scan_stitch.tcl

# Find the lanes
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "pru_lane"} {
    lappend lanes $inst
  }
}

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

# Move the cells left over a lane into the spine
# Global placement lets a few cells sit over the lanes, pulled by pins beyond
# them, and legalization would then carry them far along the spine. Each one
# moves straight across to the lane's spine edge, keeping its x.
set moved 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  set box [$inst getBBox]
  lassign [$inst getLocation] x y
  foreach lane $lanes {
    set lane_box [$lane getBBox]
    if {[$box xMax] <= [$lane_box xMin] || [$box xMin] >= [$lane_box xMax]
        || [$box yMax] <= [$lane_box yMin] || [$box yMin] >= [$lane_box yMax]} {
      continue
    }
    if {[$lane getOrient] eq "R0"} {
      $inst setLocation $x [expr {[$lane_box yMin] - [$box getDY]}]
    } else {
      $inst setLocation $x [$lane_box yMax]
    }
    incr moved
    break
  }
}
utl::report "Moved $moved cells from over the lanes into the spine"

# Buffer the ports and build the control trees on the global placement
source $::env(PROJECT_ROOT)/flow/lib/control_trees.tcl
