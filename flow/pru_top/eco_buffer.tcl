# Top ECO, repeater pass: buffers on the threshold pass's routed top, with
# only the touched nets routed again
#
# What the threshold pass (eco_vt.tcl) leaves are misses where the wire is
# most of the delay (run record *The top's threshold pass*):
#   - nets routed up to 2.7 times their half perimeter behind one driver, 42
#     pins over the slew limit at SS;
#   - passing-bus port nets and second-stage inputs that cross a lane column
#     on M2 or M4 in the strip between the lane row and the die's edge, not
#     on M6 over the lane as the plan derived;
#   - wires into lane pins with edges of up to 1.4 ns, which the lane's
#     timing view neither limits nor times, and one into lane 2's scan_in[0]
#     that takes 183 ps of a path 5.8 ps short.
# The ECO passes that repaired and then routed every signal net again lost
# 68 to 237 ps in that route, since it routed anew the nets they had kept.
# This pass adds no repair of its own: it
#   - puts a buffer ahead of each kept net's loads over the slew limit less
#     5% (eco_slew.tcl; on a lane pin only over ECO_SLEW_BLOCK_LIMIT);
#   - then puts a buffer halfway along each wire that takes over
#     ECO_BUFFER_WIRE ps on a setup path with under ECO_BUFFER_SETUP_MARGIN ps
#     of slack at SS;
#   - and routes only the nets whose pins changed and the nets whose M1 or
#     M2 wires lie over a new cell (eco_local.tcl); every other net keeps
#     its wires.
#
# Where the buffers go and how the touched nets are routed (ECO_BUFFER_SITES):
#   - line (runs/r21): halfway on the straight or L-shaped way from the
#     driver to the loads, with the touched nets routed globally among the
#     kept wires. With the route stage's layer adjustments the nets routed
#     again came back up to four times their length (setup -598.1 ps); with
#     every track of M2 to M7 the detailed route stalled at 2,576 to 4,072
#     violations, since the router does not clear the kept wires that the
#     guides crowded or that lay over the new cells. The net's own wire,
#     not the straight line, is where its route has room.
#   - wire (the default): on a free site within 8 um of the net's own
#     routed wire, nearest halfway between the driver and the loads, and
#     clear of other nets' M1 and M2 wires where one is found. The global
#     route's guides of every net that lost its wires are then replaced by
#     the gcells of its old wire: both halves of a buffered net take the old
#     net's wire, with boxes from the buffer to the wire on each layer up to
#     the wire's, and a net taken off for a new cell beside it takes its
#     own. The tracks of those wires are free again, so that each net is
#     routed where it ran, at its old length, and the detailed router finds
#     room there.
#   - tree: the slew buffers are planned on each net's routed wire read as
#     a tree, a chain of them on a long net, each on a free site beside the
#     wire where it lowers the worst load's estimated slew the most
#     (eco_tree.tcl); the setup buffers and the guides are the wire
#     mode's.
# A local route of 4,900 nets did not converge on the second pass's database
# (runs/r19).

namespace eval eco_buffer {
  variable setup_margin [expr {[info exists ::env(ECO_BUFFER_SETUP_MARGIN)] ? $::env(ECO_BUFFER_SETUP_MARGIN) : 15.0}]
  variable wire_min [expr {[info exists ::env(ECO_BUFFER_WIRE)] ? $::env(ECO_BUFFER_WIRE) : 60.0}]
  variable buffer_cell BUFx12f_ASAP7_75t_L
  variable count 0
  # Where the buffers go and how their nets are routed:
  #   wire:  on a free site beside the net's own routed wire, with both
  #          halves routed in detail on guides drawn from that wire
  #   line:  on the straight or L-shaped way from the driver to the loads,
  #          with the touched nets routed globally (runs/r21)
  #   tree:  the slew buffers planned on the net's routed tree
  #          (eco_tree.tcl), routed as in the wire mode
  variable sites [expr {[info exists ::env(ECO_BUFFER_SITES)] ? $::env(ECO_BUFFER_SITES) : "wire"}]
  if {$sites ni {wire line tree}} {
    error "eco_buffer: ECO_BUFFER_SITES is $sites, where wire, line or tree is expected"
  }
  # A site is free when no cell stands on it and no M1 or M2 wire, or via
  # onto M1 or M2, of another net lies within this distance of it, in um
  # (the local route's widening of a changed cell, eco_local.tcl)
  variable halo 0.1
  # The kinds of kept shape that a site must be clear of: wires on M1 and
  # M2 (M1, M2) and vias from M1 and from M2 (V1, V2), first all of them,
  # then M2 wires allowed over the site. On the threshold pass's top, of
  # 133 slew nets with a cell driver, a site within 3 um of the wire clear
  # of every kind was found for 47 and within 8 um for 109; with M2 wires
  # allowed within 8 um, for 130. The local route takes the wires off a
  # net whose M2 wire lies over a new cell (eco_local.tcl), and it is
  # guided along its old wire like the buffered nets.
  variable rules {{M1 M2 V1 V2} {M1 V1 V2}}
  variable blocking {M1 M2 V1 V2}
  variable by_rule {}
  # How far from a point on the wire a site is looked for, in um
  variable reach 8.0
  # Lanes are kept this far from, in um (eco_slew.tcl's margin)
  variable block_margin 0.5
  # Spatial buckets, in um
  variable bucket_um 2.0
  # Row segments by row number: {x0 x1 site_width orient}
  variable rows {}
  variable row_y0 0
  variable row_height 0
  # Occupied intervals by row and bucket: {x0 x1}
  variable taken {}
  # Low wires by bucket: {net x0 y0 x1 y1}
  variable low {}
  variable ready 0
  # Each buffer's old net, that net's wire shapes and the wire point
  variable routes {}
  # The wire shapes of the net last given a site, read before the buffer
  # goes in
  variable last_shapes {}
  # The wire shapes of each net whose wire was taken off
  variable old_wires {}
  variable no_site 0
}

# The shapes of a net's wire: {layer x0 y0 x1 y1} for a segment, and
# {via bottom top x0 y0 x1 y1} for a via
proc eco_buffer::wire_shapes {net} {
  set shapes {}
  if {[$net getWire] eq "NULL"} {
    return $shapes
  }
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  $paths begin [$net getWire]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $shape]} {
      set item [$shape cget -shape]
      if {[$item isVia]} {
        set via [$item getTechVia]
        if {$via eq "NULL"} {
          set via [$item getVia]
        }
        lappend shapes [list via [[$via getBottomLayer] getName] [[$via getTopLayer] getName] \
                          [$item xMin] [$item yMin] [$item xMax] [$item yMax]]
      } else {
        lappend shapes [list [[$item getTechLayer] getName] [$item xMin] [$item yMin] [$item xMax] [$item yMax]]
      }
    }
  }
  return $shapes
}

# The rows, the cells on them and every net's low wires, once the fill
# cells are out
proc eco_buffer::prepare {} {
  variable rows
  variable row_y0
  variable row_height
  variable taken
  variable low
  variable ready
  variable bucket_um
  variable block_margin
  if {$ready} {
    return
  }
  set ready 1
  set block [ord::get_db_block]
  set bucket [ord::microns_to_dbu $bucket_um]
  set row_y0 ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$row_y0 eq "" || [$box yMin] < $row_y0} {
      set row_y0 [$box yMin]
    }
    set row_height [expr {[$box yMax] - [$box yMin]}]
  }
  foreach row [$block getRows] {
    set box [$row getBBox]
    set number [expr {([$box yMin] - $row_y0) / $row_height}]
    dict lappend rows $number [list [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient]]
  }
  set margin [ord::microns_to_dbu $block_margin]
  set cells 0
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    set x0 [$box xMin]
    set x1 [$box xMax]
    set y0 [$box yMin]
    set y1 [$box yMax]
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      set x0 [expr {$x0 - $margin}]
      set x1 [expr {$x1 + $margin}]
      set y0 [expr {$y0 - $margin}]
      set y1 [expr {$y1 + $margin}]
    }
    take $x0 $y0 $x1 $y1
    incr cells
  }
  set shapes 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    set name [$net getName]
    foreach shape [wire_shapes $net] {
      if {[lindex $shape 0] eq "via"} {
        lassign $shape - bottom - x0 y0 x1 y1
        if {$bottom ni {M1 M2}} {
          continue
        }
        set kind [string map {M V} $bottom]
      } else {
        lassign $shape kind x0 y0 x1 y1
        if {$kind ni {M1 M2}} {
          continue
        }
      }
      for {set bx [expr {$x0 / $bucket}]} {$bx <= $x1 / $bucket} {incr bx} {
        for {set by [expr {$y0 / $bucket}]} {$by <= $y1 / $bucket} {incr by} {
          dict lappend low "$bx,$by" [list $name $kind $x0 $y0 $x1 $y1]
        }
      }
      incr shapes
    }
  }
  utl::report "Buffer sites: [dict size $rows] rows, $cells placed cells, $shapes low wire shapes"
}

# Mark a box as occupied on the rows that it spans
proc eco_buffer::take {x0 y0 x1 y1} {
  variable taken
  variable row_y0
  variable row_height
  variable bucket_um
  set bucket [ord::microns_to_dbu $bucket_um]
  set first [expr {($y0 - $row_y0) / $row_height}]
  set last [expr {($y1 - 1 - $row_y0) / $row_height}]
  for {set r $first} {$r <= $last} {incr r} {
    for {set bx [expr {$x0 / $bucket}]} {$bx <= ($x1 - 1) / $bucket} {incr bx} {
      dict lappend taken "$r,$bx" [list $x0 $x1]
    }
  }
}

# A free site for a cell of the given width whose box starts near x on a
# row near y: {x y orient}, or nothing
proc eco_buffer::free_site {x y width net_name} {
  variable rows
  variable row_y0
  variable row_height
  variable taken
  variable low
  variable halo
  variable reach
  variable bucket_um
  variable blocking
  set bucket [ord::microns_to_dbu $bucket_um]
  set halo_dbu [ord::microns_to_dbu $halo]
  set reach_dbu [ord::microns_to_dbu $reach]
  set core [[ord::get_db_block] getCoreArea]
  set row [expr {($y - $row_y0) / $row_height}]
  foreach dr {0 -1 1 -2 2} {
    set r [expr {$row + $dr}]
    if {![dict exists $rows $r]} {
      continue
    }
    set ry0 [expr {$row_y0 + $r * $row_height}]
    set ry1 [expr {$ry0 + $row_height}]
    foreach segment [dict get $rows $r] {
      lassign $segment sx0 sx1 site orient
      set base [expr {$sx0 + (($x - $width / 2 - $sx0) / $site) * $site}]
      set steps [expr {$reach_dbu / $site}]
      for {set k 0} {$k <= 2 * $steps} {incr k} {
        set offset [expr {($k % 2 ? -1 : 1) * (($k + 1) / 2) * $site}]
        set cx0 [expr {$base + $offset}]
        set cx1 [expr {$cx0 + $width}]
        if {$cx0 < $sx0 || $cx1 > $sx1 || $cx0 < [$core xMin] || $cx1 > [$core xMax]} {
          continue
        }
        # No cell on the site
        set busy 0
        for {set bx [expr {$cx0 / $bucket}]} {!$busy && $bx <= ($cx1 - 1) / $bucket} {incr bx} {
          if {![dict exists $taken "$r,$bx"]} {
            continue
          }
          foreach interval [dict get $taken "$r,$bx"] {
            lassign $interval ox0 ox1
            if {$cx0 < $ox1 && $ox0 < $cx1} {
              set busy 1
              break
            }
          }
        }
        if {$busy} {
          continue
        }
        # No low wire of another net over it
        set hx0 [expr {$cx0 - $halo_dbu}]
        set hx1 [expr {$cx1 + $halo_dbu}]
        set hy0 [expr {$ry0 - $halo_dbu}]
        set hy1 [expr {$ry1 + $halo_dbu}]
        for {set bx [expr {$hx0 / $bucket}]} {!$busy && $bx <= $hx1 / $bucket} {incr bx} {
          for {set by [expr {$hy0 / $bucket}]} {!$busy && $by <= $hy1 / $bucket} {incr by} {
            if {![dict exists $low "$bx,$by"]} {
              continue
            }
            foreach wire [dict get $low "$bx,$by"] {
              lassign $wire owner kind wx0 wy0 wx1 wy1
              if {$owner ne $net_name && $kind in $blocking && $wx0 < $hx1 && $hx0 < $wx1 && $wy0 < $hy1 && $hy0 < $wy1} {
                set busy 1
                break
              }
            }
          }
        }
        if {!$busy} {
          return [list $cx0 $ry0 $orient]
        }
      }
    }
  }
  return {}
}

# A site beside the net's routed wire, nearest halfway between the driver
# and the loads: {x y orient layer wire_x wire_y}, or nothing. A port's net
# takes no buffer (RSZ-3017).
proc eco_buffer::wire_site {cell net driver loads} {
  variable no_site
  variable last_shapes
  prepare
  if {[string match "*_p_odb__dbBTerm" $driver]} {
    incr no_site
    return {}
  }
  set width [[[ord::get_db] findMaster $cell] getWidth]
  lassign [eco_slew::point_of $driver] fx fy
  lassign $loads tx ty
  set direct [expr {abs($tx - $fx) + abs($ty - $fy)}]
  set step [ord::microns_to_dbu 0.5]
  set points {}
  set last_shapes [wire_shapes $net]
  foreach shape $last_shapes {
    if {[lindex $shape 0] eq "via"} {
      continue
    }
    lassign $shape layer x0 y0 x1 y1
    if {$layer eq "M1"} {
      continue
    }
    if {$x1 - $x0 >= $y1 - $y0} {
      set y [expr {($y0 + $y1) / 2}]
      for {set x $x0} {$x <= $x1} {incr x $step} {
        set a [expr {abs($x - $fx) + abs($y - $fy)}]
        set b [expr {abs($x - $tx) + abs($y - $ty)}]
        lappend points [list [expr {abs($a - $b) + ($a + $b - $direct)}] $x $y $layer]
      }
    } else {
      set x [expr {($x0 + $x1) / 2}]
      for {set y $y0} {$y <= $y1} {incr y $step} {
        set a [expr {abs($x - $fx) + abs($y - $fy)}]
        set b [expr {abs($x - $tx) + abs($y - $ty)}]
        lappend points [list [expr {abs($a - $b) + ($a + $b - $direct)}] $x $y $layer]
      }
    }
  }
  # Points nearer than half the reach to one already tried add nothing
  variable reach
  variable rules
  variable blocking
  variable by_rule
  set apart [ord::microns_to_dbu [expr {$reach / 2.0}]]
  set points [lsort -integer -index 0 $points]
  foreach rule $rules {
    set blocking $rule
    set tried {}
    foreach point $points {
      lassign $point - x y layer
      set near 0
      foreach seen $tried {
        lassign $seen ox oy
        if {abs($x - $ox) < $apart && abs($y - $oy) < $apart} {
          set near 1
          break
        }
      }
      if {$near} {
        continue
      }
      if {[llength $tried] >= 40} {
        break
      }
      lappend tried [list $x $y]
      set site [free_site $x $y $width [$net getName]]
      if {$site ne ""} {
        lassign $site sx sy orient
        dict incr by_rule [join $rule +]
        return [list $sx $sy $orient $layer $x $y]
      }
    }
  }
  incr no_site
  return {}
}

# Put a new buffer on its site and note its old net's wire for the guides
proc eco_buffer::place_on_site {inst old_name point} {
  variable routes
  variable last_shapes
  lassign $point x y orient layer wx wy
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set box [$inst getBBox]
  take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  dict set routes [$inst getName] [list $old_name $last_shapes $layer $wx $wy]
}

# The gcells that a net's wire shapes cover on each routing layer, with
# extra boxes {layer x0 y0 x1 y1}, as guide boxes
proc eco_buffer::guide_boxes {shapes extra} {
  set block [ord::get_db_block]
  set grid [$block getGCellGrid]
  set xs [$grid getGridX]
  set ys [$grid getGridY]
  set gx0 [lindex $xs 0]
  set gy0 [lindex $ys 0]
  set px [expr {[lindex $xs 1] - $gx0}]
  set py [expr {[lindex $ys 1] - $gy0}]
  set die [$block getDieArea]
  set layers {M2 M3 M4 M5 M6 M7}
  set boxes [dict create]
  foreach shape [concat $shapes $extra] {
    if {[lindex $shape 0] eq "via"} {
      lassign $shape - bottom top x0 y0 x1 y1
      set on [list $bottom $top]
    } else {
      lassign $shape layer x0 y0 x1 y1
      set on [list $layer]
    }
    set sx0 [expr {$gx0 + (($x0 - $gx0) / $px) * $px}]
    set sy0 [expr {$gy0 + (($y0 - $gy0) / $py) * $py}]
    set sx1 [expr {min([$die xMax], $gx0 + (($x1 - $gx0) / $px + 1) * $px)}]
    set sy1 [expr {min([$die yMax], $gy0 + (($y1 - $gy0) / $py + 1) * $py)}]
    foreach layer $on {
      if {$layer in $layers} {
        dict set boxes [list $layer $sx0 $sy0 $sx1 $sy1] 1
      }
    }
  }
  return [dict keys $boxes]
}

proc eco_buffer::set_guides {net boxes} {
  set tech [[ord::get_db] getTech]
  $net clearGuides
  foreach box $boxes {
    lassign $box layer x0 y0 x1 y1
    set on [$tech findLayer $layer]
    odb::dbGuide_create $net $on $on [odb::new_Rect $x0 $y0 $x1 $y1] 0
  }
  return [llength $boxes]
}

# Guides along the old wires, in place of the global route's
#   - a net whose wire was taken off for a new cell beside it is guided
#     along its old wire;
#   - both halves of a buffered net are guided along the old net's wire,
#     with the boxes from the buffer to the wire's point that it was put
#     beside on every layer from M2 to that wire's.
# The old wire's tracks are free again, so each net finds room where it ran.
# A net between two buffers of one chain (the tree mode) takes the boxes of
# both.
proc eco_buffer::route_guides {} {
  variable routes
  variable old_wires
  set block [ord::get_db_block]
  set guides 0
  set nets 0
  set buffered {}
  dict for {name route} $routes {
    lassign $route old_name shapes wire_layer wx wy
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "eco_buffer: buffer $name is gone before the route"
    }
    set box [$inst getBBox]
    set cx [expr {([$box xMin] + [$box xMax]) / 2}]
    set cy [expr {([$box yMin] + [$box yMax]) / 2}]
    set extra {}
    foreach layer {M2 M3 M4 M5 M6 M7} {
      lappend extra [list $layer [expr {min($cx, $wx)}] [expr {min($cy, $wy)}] [expr {max($cx, $wx)}] [expr {max($cy, $wy)}]]
      if {$layer eq $wire_layer} {
        break
      }
    }
    set boxes [guide_boxes $shapes $extra]
    set halves {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ([$iterm isInputSignal] || [$iterm isOutputSignal])} {
        lappend halves [$iterm getNet]
      }
    }
    if {[llength $halves] != 2} {
      error "eco_buffer: buffer $name has [llength $halves] signal nets, where 2 are expected"
    }
    foreach net $halves {
      dict lappend buffered [$net getName] {*}$boxes
    }
  }
  dict for {name boxes} $buffered {
    incr guides [set_guides [$block findNet $name] [lsort -unique $boxes]]
    incr nets
  }
  set others 0
  dict for {name shapes} $old_wires {
    if {[dict exists $buffered $name]} {
      continue
    }
    # A net that the tree mode promotes keeps the global route's guides
    if {$::eco_buffer::sites eq "tree" && $name in $::eco_tree::promote} {
      continue
    }
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] ne "NULL" || [llength $shapes] == 0} {
      continue
    }
    incr guides [set_guides $net [guide_boxes $shapes {}]]
    incr others
  }
  utl::report "Guides from the old wires: $guides boxes on the $nets halves of [dict size $routes] buffered nets and $others other nets that lost their wires"
}

set ::env(ECO_ROUTE) local

# No electrical repair: the slew buffers take its place
proc repair_design {args} {
  utl::report "Repeater pass: no electrical repair"
}

# A buffer halfway along each long wire of the setup paths under the margin
proc eco_buffer::buffer_setup_wires {} {
  variable setup_margin
  variable wire_min
  variable buffer_cell
  variable count
  set block [ord::get_db_block]
  set blocks [eco_slew::block_boxes $block]
  set pins_now [net_pins $block]
  set paths 0
  set wires 0
  set skipped 0
  set done [dict create]
  foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 10000 \
                  -endpoint_path_count 1 -slack_max $setup_margin] {
    incr paths
    set previous ""
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      set iterm ""
      if {$previous ne "" && [get_property $pin direction] eq "input" && ![$pin is_top_level_port]
          && $arrival - $previous_arrival > $wire_min} {
        set iterm [sta::sta_to_db_pin $pin]
        set net [$iterm getNet]
        set name [$net getName]
      }
      if {$iterm ne "" && ![dict exists $done $name]} {
        dict set done $name 1
        incr wires
        if {[$previous is_top_level_port] || [$net getSigType] eq "CLOCK"
            || ![dict exists $::pins_before $name] || [dict get $::pins_before $name] ne [dict get $pins_now $name]} {
          # A port's net takes no buffer (RSZ-3017), and a net that the slew
          # step buffered is routed anew already
          incr skipped
        } else {
          if {$::eco_buffer::sites in {wire tree}} {
            set point_xy [wire_site $buffer_cell $net [sta::sta_to_db_pin $previous] [eco_slew::point_of $iterm]]
          } else {
            set point_xy [eco_slew::free_point [eco_slew::point_of [sta::sta_to_db_pin $previous]] \
                            [eco_slew::point_of $iterm] $blocks]
          }
          if {$point_xy eq ""} {
            utl::warn ECO 3 "Setup: no free point on the wire of $name"
            incr skipped
          } else {
            lassign $point_xy x y
            set buffer_name setup_buffer_$count
            if {[catch {insert_buffer -buffer_cell $buffer_cell -net [get_nets -of_objects $pin] -load_pins [list $pin] \
                          -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
                          -buffer_name $buffer_name -net_name ${buffer_name}_net} message]} {
              utl::warn ECO 4 "Setup: no buffer on $name: $message"
              incr skipped
            } else {
              if {$::eco_buffer::sites in {wire tree}} {
                # The buffer drives the load's new net
                foreach candidate [[[sta::sta_to_db_pin $pin] getNet] getITerms] {
                  if {[$candidate isOutputSignal]} {
                    place_on_site [$candidate getInst] $name $point_xy
                  }
                }
              }
              incr count
            }
          }
        }
      }
      set previous $pin
      set previous_arrival $arrival
    }
  }
  utl::report [format "Setup: %d paths under %.1f ps at SS, %d wires over %.0f ps on them: %d buffers inserted, %d left" \
    $paths $setup_margin $wires $wire_min $count $skipped]
}

# Close M2 to M5 between each lane and the die's north or south edge
# The strips span the lane's width less 3 um at each end, so that the
# channels' stage flops keep their access at the die's edge.
proc eco_buffer::close_margins {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set inset [ord::microns_to_dbu 3.0]
  # A lane within 1 um of the core's edge stands against it
  set edge [ord::microns_to_dbu 1.0]
  set strips 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
      continue
    }
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] + $inset}]
    set x1 [expr {[$box xMax] - $inset}]
    set region {}
    if {[$box yMax] >= [$core yMax] - $edge} {
      set region [list $x0 [$box yMax] $x1 [$die yMax]]
    } elseif {[$box yMin] <= [$core yMin] + $edge} {
      set region [list $x0 [$die yMin] $x1 [$box yMin]]
    }
    if {$region eq ""} {
      continue
    }
    set microns {}
    foreach value $region {
      lappend microns [ord::dbu_to_microns $value]
    }
    foreach layer {M2 M3 M4 M5} {
      set_global_routing_region_adjustment $microns -layer $layer -adjustment 1.0
    }
    incr strips
  }
  if {$strips != 6} {
    error "eco_buffer: $strips lanes found against the core's north or south edge, where 6 are expected"
  }
  utl::report "Closed M2 to M5 to the global router in $strips strips between the lanes and the die's edges"
}

# Give the global router every track of each layer
# The route stage keeps a quarter of M2 to M5, and some of M6 and M7, for
# the detailed router (fastroute.tcl). Among kept wires that left the nets
# routed again at more than twice their length: a probe on this pass's
# first route, with 313 of its nets routed again, read 128,650 um of
# global route with those adjustments and 58,791 um without them. With
# every track the detailed route then stalled (runs/r21); with 0.12 of
# M2 to M5 kept, the global route overflowed (209) and came out as long
# as with the route stage's adjustments (183,028 um for 1,023 nets).
proc eco_buffer::free_layers {} {
  foreach layer {M2 M3 M4 M5 M6 M7} {
    set_global_routing_layer_adjustment $layer 0.0
  }
  utl::report "The global router takes every track of M2 to M7"
}

# After the slew buffers (eco_slew.tcl's repair_timing), the setup buffers
# and the strips, in place of the timing repair
proc repair_timing {args} {
  eco_buffer::buffer_setup_wires
  report_slacks "After the setup buffers"
  if {$::eco_buffer::sites in {wire tree}} {
    # A net without a buffer keeps its wires
    set rules {}
    dict for {rule count} $::eco_buffer::by_rule {
      lappend rules "$count clear of $rule"
    }
    utl::report "Buffer sites: [join $rules {, }]; [llength $::eco_slew::reroute] slew nets and the setup wires above got no site beside their wires and keep them; $::eco_buffer::no_site nets were looked at without a site found"
    set ::eco_slew::reroute {}
    # The tree mode routes the nets that it promotes over the lanes again,
    # with the strips closed to M2 to M5
    if {$::eco_buffer::sites eq "tree" && [llength $::eco_tree::promote]} {
      set ::eco_slew::reroute $::eco_tree::promote
      eco_buffer::close_margins
    }
  } else {
    eco_buffer::close_margins
    eco_buffer::free_layers
  }
}

# In the wire mode, the slew buffers take sites beside their nets' wires,
# and both halves of each buffered net are guided along the old wire; in the
# tree mode they are planned on the nets' routed trees and guided alike
if {$eco_buffer::sites in {wire tree}} {
  proc eco_buffer::slew_site {net driver loads} {
    return [eco_buffer::wire_site $::eco_slew::buffer_cell $net $driver $loads]
  }
  namespace eval eco_slew {
    variable locate eco_buffer::slew_site
    variable placed eco_buffer::place_on_site
  }
  if {$eco_buffer::sites eq "tree"} {
    source $::env(BLOCK_FLOW)/eco_tree.tcl
    namespace eval eco_slew {
      variable plan eco_tree::plan
    }
  }
  # The top's ECO script (eco.tcl) wraps this again: it holds back the
  # incremental start and turns the incremental end into a global route of
  # the nets without wires, which is the call that reaches this one
  # Note each net's wire as it is taken off, for its guides
  rename odb::dbWire_destroy eco_buffer::dbWire_destroy_as_installed
  proc odb::dbWire_destroy {wire} {
    set net [$wire getNet]
    if {![dict exists $::eco_buffer::old_wires [$net getName]]} {
      dict set ::eco_buffer::old_wires [$net getName] [eco_buffer::wire_shapes $net]
    }
    eco_buffer::dbWire_destroy_as_installed $wire
  }
  rename global_route eco_buffer::global_route_as_installed
  proc global_route {args} {
    eco_buffer::global_route_as_installed {*}$args
    if {"-start_incremental" ni $args} {
      eco_buffer::route_guides
    }
  }
}

source $::env(BLOCK_FLOW)/eco_slew.tcl
