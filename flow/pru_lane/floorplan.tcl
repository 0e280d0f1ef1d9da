# Lane floorplan

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_lx [ord::dbu_to_microns [$core xMin]]
set core_ux [ord::dbu_to_microns [$core xMax]]
set core_uy [ord::dbu_to_microns [$core yMax]]

# Find the SRAMs
# Each kind is a pair, found by its master and by its instance name, and the
# pair is sorted by name so half 0 and bank 0 come first.
proc sram_pair {block master pattern} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 2} {
    utl::error FLW 901 "Expected two $master instances matching $pattern, found [llength $found]"
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

set geometry [sram_pair $block fakeram7_256x32 *geometry*]
set patch [sram_pair $block fakeram_256x64 *patch*]
set attribute [sram_pair $block fakeram_256x64 *attribute*]

# Place the SRAMs along the north edge in three facing pairs
# The SRAM pins are all on its left edge, so the west SRAM of a pair is
# mirrored and the pair's pins face one channel. The patch pair sits in the
# middle, next to the index lookup, with geometry to the west and attribute to
# the east. The pairs stand back to back and the channels share the width
# that the SRAMs leave, so that no sliver of rows is left between pairs.
set track 0.048
set sram_width 0.0
foreach inst [concat $geometry $patch $attribute] {
  set sram_width [expr {$sram_width + [ord::dbu_to_microns [[$inst getMaster] getWidth]]}]
}
set channel [expr {floor(($core_ux - $core_lx - $sram_width) / 3 / $track) * $track}]
if {$channel < $::env(LANE_PIN_CHANNEL)} {
  utl::error FLW 902 [format "Pin channels of %.3f um are below %s um" $channel $::env(LANE_PIN_CHANNEL)]
}
set x [expr {ceil($core_lx / $track) * $track}]
foreach pair [list $geometry $patch $attribute] {
  lassign $pair west east
  set width [ord::dbu_to_microns [[$west getMaster] getWidth]]
  set height [ord::dbu_to_microns [[$west getMaster] getHeight]]
  set y [expr {floor(($core_uy - $height) / $track) * $track}]
  place_macro -macro_name [$west getName] -location [list $x $y] -orientation MY
  place_macro -macro_name [$east getName] -location [list [expr {$x + $width + $channel}] $y] -orientation R0

  # Keep placed logic out of the pin channel and leave its rows to the hold
  # buffers that every SRAM input needs, and to the channel's wires
  set blockage [odb::dbBlockage_create $block \
    [ord::microns_to_dbu [expr {$x + $width}]] [ord::microns_to_dbu $y] \
    [ord::microns_to_dbu [expr {$x + $width + $channel}]] [ord::microns_to_dbu [expr {$y + $height}]]]
  $blockage setSoft
  set x [expr {$x + 2 * $width + $channel}]
}
utl::report [format "Pin channels %.3f um" $channel]

# Fix the SRAMs
foreach inst [concat $geometry $patch $attribute] {
  $inst setPlacementStatus FIRM
  utl::report [format "SRAM %s at %s %s" [$inst getName] [$inst getLocation] [$inst getOrient]]
}

# Put every signal pin on M5 along the south edge
# The pins face the top's spine, and the pin placer orders them along the
# edge after global placement.
set pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend pins [$bterm getName]
  }
}
set_io_pin_constraint -region bottom:* -pin_names $pins
