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

# Size each pin channel from the pins that it carries
# Every signal pin of a pair leaves its SRAM edge on M4 and turns onto a
# vertical track in the channel, on M3 or M5, so the channel is as wide as
# those tracks at LANE_PIN_CHANNEL_USE of their capacity.
set tech [ord::get_db_tech]
set tracks_per_um 0.0
foreach layer {M3 M5} {
  set tracks_per_um [expr {$tracks_per_um + 1.0 / [ord::dbu_to_microns [[$tech findLayer $layer] getPitch]]}]
}
proc signal_pins {inst} {
  set count 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr count
    }
  }
  return $count
}
set track 0.048
set channels {}
set row_width 0.0
foreach pair [list $geometry $patch $attribute] {
  set pins [expr {[signal_pins [lindex $pair 0]] + [signal_pins [lindex $pair 1]]}]
  set channel [expr {max($::env(LANE_PIN_CHANNEL), $pins / $tracks_per_um / $::env(LANE_PIN_CHANNEL_USE))}]
  set channel [expr {ceil($channel / $track) * $track}]
  lappend channels $channel
  foreach inst $pair {
    set row_width [expr {$row_width + [ord::dbu_to_microns [[$inst getMaster] getWidth]]}]
  }
  set row_width [expr {$row_width + $channel}]
}
set spare [expr {$core_ux - $core_lx - $row_width}]
if {$spare < 0} {
  utl::error FLW 902 [format "The SRAM row needs %.3f um and the core is %.3f um wide" $row_width [expr {$core_ux - $core_lx}]]
}

# Place the SRAMs along the north edge in three facing pairs
# The SRAM pins are all on its left edge, so the west SRAM of a pair is
# mirrored and the pair's pins face one channel. The patch pair sits in the
# middle, next to the index lookup, with geometry to the west and attribute to
# the east. The outer SRAMs stand against the core's west and east edges, and
# the width that the row leaves is one gap between the geometry and patch
# pairs, where only SRAM backs face the logic, which puts the patch pair at
# the lane's centre. Logic left between an outer SRAM and the core edge
# could leave only southwards: its wires to the SRAM's pins crossed the SRAM
# (36 routing violations over the west geometry SRAM), and nets between the
# two end pockets ran 116 um over the SRAMs, where no repair buffer can
# stand (740 ps of slew at an attribute address register, runs/r09).
set gap [expr {floor($spare / $track) * $track}]
set x [expr {ceil($core_lx / $track) * $track}]
foreach pair [list $geometry $patch $attribute] channel $channels {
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
  utl::report [format "Pin channel of %s %.3f um" [$west getName] $channel]
  set x [expr {$x + 2 * $width + $channel}]
  if {$pair eq $geometry} {
    set x [expr {$x + $gap}]
  }
}
utl::report [format "Logic between the geometry and patch pairs %.3f um" $gap]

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
