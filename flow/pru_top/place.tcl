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

# Release the passing-bus regions now that global placement has put each
# stage in place. The detailed placer's check stops on a region
# (vector::_M_range_check), and legalization moves the stages only locally.
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    set stage [$group getName]
    set x 0.0
    set members [$group getInsts]
    foreach inst $members {
      lassign [$inst getLocation] ix iy
      set x [expr {$x + $ix}]
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
    utl::report [format "%s placed around x = %.1f um" $stage [ord::dbu_to_microns [expr {int($x / max(1, [llength $members]))}]]]
  }
  odb::dbRegion_destroy $region
}
