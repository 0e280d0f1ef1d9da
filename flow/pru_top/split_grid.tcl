# Grid shapes within the maximum widths

# The grid generator draws the M9 straps 6 um wide and stacks ten cuts from
# M5 to M8 under each M8 strap, whose M6 landing is then 0.756 um tall. The
# kit allows 2 um of M9 and 0.64 um of M6 across their direction, and
# sign-off's drc flags both on the routed top. Each M9 strap becomes two
# 1.9 um strips at its edges, 2.2 um apart, and each stack keeps eight cuts.
read_db $::env(RESULTS_DIR)/6_1_fill.odb
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set strip [expr {round(1.9 * $dbu)}]
set stack_cuts 8
set m6_height [expr {round(0.64 * $dbu)}]

# Give a block via like another with new cut rows and columns
proc resized_via {block via rows cols} {
  set name "[$via getName]_r${rows}c${cols}"
  set found [$block findVia $name]
  if {$found ne "NULL"} {
    return $found
  }
  set params [$via getViaParams]
  $params setNumCutRows $rows
  $params setNumCutCols $cols
  set new [odb::dbVia_create $block $name]
  $new setViaParams $params
  return $new
}

# Give the left and right edges of the two strips that replace a span
proc strip_edges {x0 x1 strip} {
  return [list $x0 [expr {$x0 + $strip}] [expr {$x1 - $strip}] $x1]
}

proc box_center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Collect the shapes to change
set straps {}
set stacks {}
set landings {}
set top_vias {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL" || ![$via hasParams]} {
          continue
        }
        set params [$via getViaParams]
        set top [[$params getTopLayer] getName]
        if {$top in {M6 M7 M8} && [$params getNumCutRows] > $stack_cuts} {
          lappend stacks [list $wire $box]
        } elseif {$top eq "M9"} {
          lappend top_vias [list $wire $box]
        }
      } else {
        set layer [[$box getTechLayer] getName]
        set width [expr {[$box xMax] - [$box xMin]}]
        set height [expr {[$box yMax] - [$box yMin]}]
        if {$layer eq "M9" && $width > 2 * $strip} {
          lappend straps [list $wire $box]
        } elseif {$layer eq "M6" && $height > $m6_height && $width < $m6_height} {
          lappend landings [list $wire $box]
        }
      }
    }
  }
}
utl::report "Grid shapes over the maximum widths: [llength $straps] M9 straps, [llength $stacks] stack vias, [llength $landings] M6 landings"
if {[llength $straps] == 0 || [llength $stacks] == 0} {
  error "No grid shape to split: the grid no longer matches this script"
}

# Split the M9 straps
set strips {}
foreach item $straps {
  lassign $item wire box
  set layer [$box getTechLayer]
  set x0 [$box xMin]
  set x1 [$box xMax]
  set type [$box getWireShapeType]
  set y0 [$box yMin]
  set y1 [$box yMax]
  odb::dbSBox_destroy $box
  foreach {left right} [strip_edges $x0 $x1 $strip] {
    odb::dbSBox_create $wire $layer $left $y0 $right $y1 $type
    lappend strips [list $left $right $y0 $y1]
  }
}

# Split the supply pins, which are the M9 straps
set split_pins 0
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      set shapes {}
      set wide 0
      foreach box [$pin getBoxes] {
        set layer [$box getTechLayer]
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
        if {[$layer getName] eq "M9" && $x1 - $x0 > 2 * $strip} {
          foreach {left right} [strip_edges $x0 $x1 $strip] {
            lappend shapes [list $layer $left $y0 $right $y1]
          }
          incr wide
        } else {
          lappend shapes [list $layer $x0 $y0 $x1 $y1]
        }
      }
      if {$wide == 0} {
        continue
      }
      set status [$pin getPlacementStatus]
      odb::dbBPin_destroy $pin
      set strip_pin [odb::dbBPin_create $bterm]
      $strip_pin setPlacementStatus $status
      foreach shape $shapes {
        odb::dbBox_create $strip_pin {*}$shape
      }
      incr split_pins $wide
    }
  }
}
if {$split_pins != [llength $straps]} {
  error "Split $split_pins supply pins for [llength $straps] M9 straps"
}

# Fit the M8 to M9 vias into the strips
set split_vias 0
foreach item $top_vias {
  lassign $item wire box
  set via [$box getBlockVia]
  set params [$via getViaParams]
  set pitch [expr {[$params getXCutSize] + [$params getXCutSpacing]}]
  set margin [expr {2 * [$params getXTopEnclosure] - [$params getXCutSpacing]}]
  lassign [box_center $box] x y
  set vx0 [$box xMin]
  set vx1 [$box xMax]
  set rows [$params getNumCutRows]
  set type [$box getWireShapeType]
  set inside {}
  foreach strip_box $strips {
    lassign $strip_box left right y0 y1
    if {$y < $y0 || $y > $y1 || $right <= $vx0 || $left >= $vx1} {
      continue
    }
    set from [expr {max($left, $vx0)}]
    set to [expr {min($right, $vx1)}]
    set cols [expr {($to - $from - $margin) / $pitch}]
    if {$cols >= 1} {
      lappend inside [list [expr {($from + $to) / 2}] $cols]
    }
  }
  if {[llength $inside] == 0} {
    error "An M8 to M9 via at ([expr {$x / double($dbu)}], [expr {$y / double($dbu)}]) lies in no strip"
  }
  odb::dbSBox_destroy $box
  foreach place $inside {
    lassign $place center cols
    odb::dbSBox_create $wire [resized_via $block $via $rows $cols] $center $y $type
  }
  incr split_vias
}

# Keep eight cuts in each stack
# The M5 to M6 via's new height is the height of the M6 landings.
set landing_height 0
foreach item $stacks {
  lassign $item wire box
  set via [$box getBlockVia]
  lassign [box_center $box] x y
  set type [$box getWireShapeType]
  set cols [[$via getViaParams] getNumCutCols]
  set new [resized_via $block $via $stack_cuts $cols]
  if {[[[$new getViaParams] getTopLayer] getName] eq "M6"} {
    set landing [$new getBBox]
    set landing_height [expr {max($landing_height, [$landing yMax] - [$landing yMin])}]
  }
  odb::dbSBox_destroy $box
  odb::dbSBox_create $wire $new $x $y $type
}

# Shorten the M6 landings to the stacks' new height
if {$landing_height == 0 || $landing_height > $m6_height} {
  error "The stack's new M6 landing is [expr {$landing_height / double($dbu)}] um tall"
}
foreach item $landings {
  lassign $item wire box
  set layer [$box getTechLayer]
  lassign [box_center $box] x y
  set x0 [$box xMin]
  set x1 [$box xMax]
  set type [$box getWireShapeType]
  odb::dbSBox_destroy $box
  odb::dbSBox_create $wire $layer $x0 [expr {$y - $landing_height / 2}] $x1 [expr {$y + $landing_height / 2}] $type
}
utl::report "Split [llength $straps] M9 straps and their pins into [llength $strips] strips and $split_vias vias to M9 into strips; [llength $stacks] stack vias keep $stack_cuts cuts; [llength $landings] M6 landings are [expr {$landing_height / double($dbu)}] um tall"

write_db $::env(RESULTS_DIR)/6_1_fill.odb
