# Top ECO, third pass: a buffer on each kept net whose wires break the slew
# limit
#
# The repair's electrical step finds a slew violation on a net's wires, but
# plans its buffers on the net's Steiner tree. A net whose routed wire runs
# far longer than that tree is left over the limit: after the electrical
# repair of the third pass, 34 pins still read over 320 ps in the session.
# On the route of runs/r18, fill_data[46] (an INVx4 driving two lanes and
# two buffers, 153 um between its pins) was routed 380 um long, 65 um of it
# on M3, and its far buffer read 725.8 ps.
#
# Ahead of the timing repair, this pass puts a buffer in front of the loads
# that read over the slew limit less 5% on each net that kept its wires and
# pins, halfway between the driver and those
# loads, or nearer either end where the halfway point lies over a lane. Both
# halves are then changed nets, which lose their wires and are routed anew.
# A net with no free point on the way, such as a port's net across a lane
# to its input buffer in a channel, gets no buffer.
# The buffers are held from the timing repair, which judges them on Steiner
# trees and could take them out again, and freed before legalization.

namespace eval eco_slew {
  # The libraries' maximum transition, sign-off's slew limit, in ps
  variable limit 320.0
  # Margin under the limit, in percent
  # A kept net's slew is read on its extracted wires, which sign-off reads
  # alike: both counted 61 pins over the limit on the route of runs/r18.
  # With the top's margin for estimated nets (SLEW_MARGIN, 20%), 2,315
  # loads on 844 kept nets read over the target there.
  variable margin 5
  # Loads on a block's pins (the lanes' timing views carry no slew limit)
  # are buffered only over this slew, in ps, where ECO_SLEW_BLOCK_LIMIT
  # sets it; by default they are held to the same target as every pin
  variable block_limit [expr {[info exists ::env(ECO_SLEW_BLOCK_LIMIT)] ? $::env(ECO_SLEW_BLOCK_LIMIT) : 0.0}]
  variable buffer_cell BUFx6f_ASAP7_75t_L
  variable buffers {}
  variable planned 0
  # Nets with no buffer, which the local route routes again
  variable reroute {}
  # A pass may choose the buffers' sites itself: locate is called with the
  # net, its driver and the loads' centre and returns a point (dbu) or
  # nothing; placed is called with each new buffer, its net and that point.
  # The pass sets them before this script is read.
  variable locate
  variable placed
  if {![info exists locate]} {
    set locate {}
  }
  if {![info exists placed]} {
    set placed {}
  }
  # A pass may also plan and insert every buffer itself: plan is called with
  # a dict of the nets over the target (the net's name -> its loads over the
  # target) and appends its buffers to buffers, in place of the point and
  # buffer a net above
  variable plan
  if {![info exists plan]} {
    set plan {}
  }
}

# Where a pin, an iterm or a port stands, in dbu
proc eco_slew::point_of {object} {
  if {[string match "*_p_odb__dbBTerm" $object]} {
    set box [$object getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  lassign [$object getAvgXY] found x y
  if {!$found} {
    set box [[$object getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return [list $x $y]
}

# The point on the way from the driver to the loads nearest halfway, on the
# straight line or either L-shaped path, that lies in the core's rows and
# over no block, widened by 0.5 um, or none
proc eco_slew::free_point {from to blocks} {
  set margin [ord::microns_to_dbu 0.5]
  set core [[ord::get_db_block] getCoreArea]
  lassign $from x0 y0
  lassign $to x1 y1
  set dx [expr {$x1 - $x0}]
  set dy [expr {$y1 - $y0}]
  set length [expr {abs($dx) + abs($dy)}]
  set candidates {}
  foreach t {0.5 0.45 0.55 0.4 0.6 0.35 0.65 0.3 0.7 0.25 0.75 0.2 0.8 0.15 0.85 0.1 0.9 0.05} {
    # On the straight line, then on the two L-shaped paths of the same length
    lappend candidates [list [expr {int($x0 + $t * $dx)}] [expr {int($y0 + $t * $dy)}]]
    set run [expr {$t * $length}]
    if {$run <= abs($dx)} {
      lappend candidates [list [expr {int($x0 + ($dx < 0 ? -$run : $run))}] $y0]
    } else {
      lappend candidates [list $x1 [expr {int($y0 + ($dy < 0 ? -1 : 1) * ($run - abs($dx)))}]]
    }
    if {$run <= abs($dy)} {
      lappend candidates [list $x0 [expr {int($y0 + ($dy < 0 ? -$run : $run))}]]
    } else {
      lappend candidates [list [expr {int($x0 + ($dx < 0 ? -1 : 1) * ($run - abs($dy)))}] $y1]
    }
  }
  foreach point $candidates {
    lassign $point x y
    if {$x < [$core xMin] + $margin || $x > [$core xMax] - $margin || $y < [$core yMin] + $margin || $y > [$core yMax] - $margin} {
      continue
    }
    set inside 0
    foreach box $blocks {
      lassign $box x0 y0 x1 y1
      if {$x > $x0 - $margin && $x < $x1 + $margin && $y > $y0 - $margin && $y < $y1 + $margin} {
        set inside 1
        break
      }
    }
    if {!$inside} {
      return [list $x $y]
    }
  }
  return {}
}

# The boxes of the blocks (the lanes), in dbu
proc eco_slew::block_boxes {block} {
  set blocks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      set box [$inst getBBox]
      lappend blocks [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $blocks
}

proc eco_slew::buffer_kept_nets {} {
  variable limit
  variable buffer_cell
  variable buffers
  variable reroute
  variable locate
  variable placed
  variable plan
  set block [ord::get_db_block]
  variable margin
  variable block_limit
  set target [expr {$limit * (1.0 - $margin / 100.0)}]
  if {![info exists ::pins_before]} {
    error "eco_slew: the ECO script's record of pins before the repair is missing"
  }
  set blocks [block_boxes $block]

  # Loads over the target on nets that kept their wires and pins
  set pins_now [net_pins $block]
  set over [dict create]
  set worst 0.0
  foreach pin [get_pins -hierarchical * -filter "direction==input"] {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew] || $slew <= $target} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} {
      continue
    }
    if {$block_limit > 0 && $slew <= $block_limit && [[[$iterm getInst] getMaster] getType] eq "BLOCK"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK" || [$net getWire] eq "NULL"} {
      continue
    }
    set name [$net getName]
    if {![dict exists $::pins_before $name] || [dict get $::pins_before $name] ne [dict get $pins_now $name]} {
      continue
    }
    dict lappend over $name $pin
    set worst [expr {max($worst, $slew)}]
  }

  if {$plan ne ""} {
    utl::report [format "Slew: %d loads on %d kept nets over %.0f ps (worst %.1f ps), planned by %s" \
      [llength [concat {*}[dict values $over]]] [dict size $over] $target $worst $plan]
    {*}$plan $over
    hold_buffers
    return
  }

  # A buffer ahead of each net's loads over the target
  set count 0
  set moved 0
  set skipped 0
  dict for {name pins} $over {
    set net [$block findNet $name]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set driver $bterm
      }
    }
    if {$driver eq ""} {
      continue
    }
    set xs 0
    set ys 0
    foreach pin $pins {
      lassign [point_of [sta::sta_to_db_pin $pin]] x y
      incr xs $x
      incr ys $y
    }
    set loads [list [expr {$xs / [llength $pins]}] [expr {$ys / [llength $pins]}]]
    if {$locate ne ""} {
      set point [{*}$locate $net $driver $loads]
    } else {
      set point [free_point [point_of $driver] $loads $blocks]
    }
    if {$point eq ""} {
      utl::warn ECO 2 "Slew: no free point between the driver and the loads of $name"
      lappend reroute $name
      incr skipped
      continue
    }
    lassign $point x y
    set buffer_name slew_buffer_$count
    set load [sta::sta_to_db_pin [lindex $pins 0]]
    if {![catch {insert_buffer -buffer_cell $buffer_cell -net [get_nets -of_objects [lindex $pins 0]] -load_pins $pins \
                   -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
                   -buffer_name $buffer_name -net_name ${buffer_name}_net} message]} {
      # The resizer may prefix the name with a module's, so the buffer is
      # found as the new driver of the first load
      foreach iterm [[$load getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend buffers [[$iterm getInst] getName]
          if {$placed ne ""} {
            {*}$placed [$iterm getInst] $name $point
          }
        }
      }
      incr count
      continue
    }
    # The resizer puts no buffer between a port and its load (RSZ-3017). A
    # port's single load, its input buffer, moves halfway to the port
    # instead, and takes the drive of the slew buffers in its own flavour,
    # so that the ECO script legalizes it as a resized cell.
    set inst [$load getInst]
    set master [[$inst getMaster] getName]
    if {[string match "*_p_odb__dbBTerm" $driver] && [llength $pins] == 1 && [$net getITermCount] == 1
        && [string match BUF* $master]} {
      regsub {^BUF[^_]*} $master [lindex [split $buffer_cell _] 0] stronger
      if {$stronger eq $master} {
        regsub {^BUF[^_]*} $master BUFx12f stronger
      }
      replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$stronger] 0]
      $inst setLocation $x $y
      incr moved
      continue
    }
    utl::warn ECO 1 "Slew: no buffer on $name: $message"
    lappend reroute $name
    incr skipped
  }
  utl::report [format "Slew: %d loads on %d kept nets over %.0f ps (worst %.1f ps): %d buffers inserted, %d port buffers moved, %d nets without a buffer" \
    [llength [concat {*}[dict values $over]]] [dict size $over] $target $worst $count $moved $skipped]
  hold_buffers
}

# Hold the new buffers from the timing repair until the legalization
proc eco_slew::hold_buffers {} {
  variable buffers
  foreach name $buffers {
    set_dont_touch [get_cells [string map {[ \\[ ] \\]} $name]]
  }
}

# Buffer the kept nets ahead of the first timing repair, and free the
# buffers ahead of the first legalization
rename repair_timing eco_slew::repair_timing_as_installed
proc repair_timing {args} {
  if {!$::eco_slew::planned} {
    set ::eco_slew::planned 1
    eco_slew::buffer_kept_nets
    report_slacks "After the slew buffers"
  }
  eco_slew::repair_timing_as_installed {*}$args
}
rename detailed_placement eco_slew::detailed_placement_as_installed
proc detailed_placement {args} {
  foreach name $::eco_slew::buffers {
    unset_dont_touch [get_cells [string map {[ \\[ ] \\]} $name]]
  }
  set ::eco_slew::buffers {}
  eco_slew::detailed_placement_as_installed {*}$args
}

# Route every signal net again (eco.tcl), or only what the pass touches
# (eco_local.tcl, which also routes again the nets left without a buffer)
# On the second pass's database the local route did not converge: its
# detailed route stood at 3,928 violations after pass 8 (runs/r19).
if {[info exists ::env(ECO_ROUTE)] && $::env(ECO_ROUTE) eq "local"} {
  source $::env(BLOCK_FLOW)/eco_local.tcl
} elseif {![info exists ::env(ECO_ROUTE)] || $::env(ECO_ROUTE) eq "full"} {
  source $::env(BLOCK_FLOW)/eco.tcl
} else {
  error "eco_slew: ECO_ROUTE is $::env(ECO_ROUTE), where full or local is expected"
}
