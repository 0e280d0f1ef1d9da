# Top ECO, repeater pass: slew buffers planned on each net's routed tree
#
# The repeater pass with its sites beside the net's wire (eco_buffer.tcl,
# ECO_BUFFER_SITES=wire) puts one buffer a net, on the point of the wire
# nearest halfway between the driver and the loads by Manhattan distance,
# and plans it on the halves' Steiner estimates. On the top of runs/r22 the
# halves kept up to 530 um of wire (routed up to 2.7 times their half
# perimeter), so the buffers' own inputs read up to 692 ps at sign-off, and
# a buffer on a detoured fill net stood near its driver (a second pass lost
# 56.9 ps there). With ECO_BUFFER_SITES=tree the pass reads each slew net's
# routed wire as a tree instead:
#   - the wire's segments and vias become a graph, cut every step_um um, on
#     the layers' resistance and capacitance (the platform's set_layer_rc
#     values), rooted at the driver's pin;
#   - each load's slew is estimated from its Elmore delay on that tree and
#     its driver's load (the drive strength's transition per fF);
#   - buffers are added one at a time where they lower the worst load's
#     estimate the most, at a point with a free site beside it, until every
#     load is under its target or max_buffers are in; each buffer drives
#     the part of the tree beyond it, so a long net takes a chain;
#   - the buffers go in from the loads' end back to the driver, each in
#     front of the loads and buffers of its part of the tree, and are
#     guided along the old net's wire like the wire mode's.
# A net driven by a port takes no buffer (RSZ-3017). Its one load, the
# port's input buffer, moves along the wire towards the port, to the point
# where its input's estimate meets the target, and takes the slew buffers'
# drive; both of its nets are guided along the two old wires.

namespace eval eco_tree {
  # Candidate points along the wire, in um
  variable step_um 4.0
  # Buffers on one net at most
  variable max_buffers 4
  # The buffer, and a narrower one where it finds no site
  variable buffer_cell BUFx12f_ASAP7_75t_L
  variable narrow_cell BUFx6f_ASAP7_75t_L
  # Candidate points tried for a site, at most, for each buffer
  variable tries 60
  # How far from a point on the wire a site is looked for where none lies
  # within the repeater pass's reach, in um. On the top of the first tree
  # pass, with 8 um, 5 of the 12 cell-driven nets left over the limit found
  # no site; with 16 um and V2 vias allowed, 2 (a probe of the planner).
  variable far_reach 16.0
  # Nets left over the target with no buffer and wires in the strips
  # between the lanes and the die's edges, to be routed again over the lanes
  variable promote {}
  # The length of such a net's M2 to M5 wires in the strips, in um, from
  # which it is routed again
  variable strip_min 20.0
  # Estimated slew of a load: the driver's transition (its load times the
  # drive's transition per fF, a driver of strength N taking slope / N ps
  # a fF; the libraries' slow tables read 3.8 ps/fF for INVx3, 1.5 for
  # INVx8 and 1.1 for BUFx12f at 20 ps in) and k_wire times the wire's
  # Elmore delay to the load, added in quadrature. On the top of runs/r22,
  # sign-off's slew at 108 loads of the slew nets, with the driver's own
  # transition taken out, read 2.9 to 3.5 times (3.1 on average) the Elmore
  # delay that these layer values give, so k_wire is 3.4 (run record
  # *Repeaters on the routed tree*).
  variable slope 12.0
  variable k_wire 3.4
  # Load capacitance of a cell or block pin, in fF (the wire's dominates:
  # 0.15 to 0.19 fF/um on M2 to M7)
  variable pin_cap 0.8
  # Resistance (kohm/um) and capacitance (fF/um) by layer, resistance by via
  variable layer_r
  variable layer_c
  variable via_r
  array set layer_r {}
  array set layer_c {}
  array set via_r {}
  variable rc_read 0
  # The graph of the net in hand
  variable X
  variable Y
  variable L
  variable adj
  variable key
  array set X {}
  array set Y {}
  array set L {}
  array set adj {}
  array set key {}
  variable count 0
  # The rooted tree: parent, edge resistance and capacitance to it, order
  variable parent
  variable er
  variable ec
  variable order {}
  variable pins_at
  variable limit_at
  array set parent {}
  array set er {}
  array set ec {}
  array set pins_at {}
  array set limit_at {}
  variable stats
  array set stats {nets 0 buffers 0 moved 0 unmet 0 unreached 0 ports 0}
}

# The layers' resistance and capacitance as the platform sets them
proc eco_tree::read_rc {} {
  variable layer_r
  variable layer_c
  variable via_r
  variable rc_read
  if {$rc_read} {
    return
  }
  set stream [open $::env(PLATFORM_DIR)/setRC.tcl]
  foreach line [split [read $stream] "\n"] {
    if {[regexp {^\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $line - layer r c]} {
      set layer_r($layer) [expr {double($r)}]
      set layer_c($layer) [expr {double($c)}]
    } elseif {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line - via r]} {
      set via_r($via) [expr {double($r)}]
    }
  }
  close $stream
  foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    if {![info exists layer_r($layer)]} {
      error "eco_tree: the platform's set_layer_rc gives no values for $layer"
    }
  }
  set rc_read 1
}

proc eco_tree::node {x y layer} {
  variable X
  variable Y
  variable L
  variable key
  variable count
  variable adj
  set k "$x,$y,$layer"
  if {[info exists key($k)]} {
    return $key($k)
  }
  set id [incr count]
  set key($k) $id
  set X($id) $x
  set Y($id) $y
  set L($id) $layer
  set adj($id) {}
  return $id
}

proc eco_tree::edge {a b r c} {
  variable adj
  if {$a == $b} {
    return
  }
  lappend adj($a) [list $b $r $c]
  lappend adj($b) [list $a $r $c]
}

# The net's wire as a graph: segments cut at every node on them and every
# step_um, vias between their layers' nodes. Returns the node count.
proc eco_tree::build {net} {
  variable X
  variable Y
  variable L
  variable adj
  variable key
  variable count
  variable step_um
  variable layer_r
  variable layer_c
  variable via_r
  read_rc
  array unset X
  array unset Y
  array unset L
  array unset adj
  array unset key
  set count 0
  set um [ord::microns_to_dbu 1.0]
  set step [ord::microns_to_dbu $step_um]
  set segments {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  $paths begin [$net getWire]
  while {[$paths getNextPath $path]} {
    set point [$path cget -point]
    set px [$point getX]
    set py [$point getY]
    set pl [[$path cget -layer] getName]
    node $px $py $pl
    while {[$paths getNextShape $shape]} {
      set point [$shape cget -point]
      set x [$point getX]
      set y [$point getY]
      set layer [[$shape cget -layer] getName]
      set item [$shape cget -shape]
      if {[$item isVia]} {
        set via [$item getTechVia]
        if {$via eq "NULL"} {
          set via [$item getVia]
        }
        set bottom [[$via getBottomLayer] getName]
        set top [[$via getTopLayer] getName]
        set cut [string map {M V} $bottom]
        set r [expr {[info exists via_r($cut)] ? $via_r($cut) : 0.0}]
        edge [node $x $y $bottom] [node $x $y $top] $r 0.0
      } elseif {$layer eq $pl && ($x != $px || $y != $py)} {
        lappend segments [list $layer $px $py $x $y]
        node $x $y $layer
      }
      set px $x
      set py $y
      set pl $layer
    }
  }
  # Nodes by layer, to cut each segment at the nodes that lie on it
  set by_layer [dict create]
  foreach id [array names X] {
    dict lappend by_layer $L($id) $id
  }
  set tolerance [ord::microns_to_dbu 0.03]
  foreach segment $segments {
    lassign $segment layer x0 y0 x1 y1
    set horizontal [expr {$y0 == $y1}]
    set lo [expr {$horizontal ? min($x0, $x1) : min($y0, $y1)}]
    set hi [expr {$horizontal ? max($x0, $x1) : max($y0, $y1)}]
    set line [expr {$horizontal ? $y0 : $x0}]
    set stops {}
    foreach id [dict get $by_layer $layer] {
      set along [expr {$horizontal ? $X($id) : $Y($id)}]
      set across [expr {$horizontal ? $Y($id) : $X($id)}]
      if {abs($across - $line) <= $tolerance && $along >= $lo && $along <= $hi} {
        lappend stops [list $along $id]
      }
    }
    set stops [lsort -integer -index 0 $stops]
    set r_dbu [expr {$layer_r($layer) / $um}]
    set c_dbu [expr {$layer_c($layer) / $um}]
    set previous ""
    foreach stop $stops {
      lassign $stop along id
      if {$previous ne ""} {
        lassign $previous from from_id
        # Candidate points every step between two stops
        set last $from_id
        for {set at [expr {$from + $step}]} {$at < $along - $step / 2} {incr at $step} {
          set mid [expr {$horizontal ? [node $at $line $layer] : [node $line $at $layer]}]
          set length [expr {$at - ($horizontal ? $X($last) : $Y($last))}]
          edge $last $mid [expr {$r_dbu * abs($length)}] [expr {$c_dbu * abs($length)}]
          set last $mid
        }
        set length [expr {$along - ($horizontal ? $X($last) : $Y($last))}]
        edge $last $id [expr {$r_dbu * abs($length)}] [expr {$c_dbu * abs($length)}]
      }
      set previous $stop
    }
  }
  return $count
}

# The timing graph's pin of an iterm (the flat names hold slashes, which
# sta::find_pin would read as hierarchy)
proc eco_tree::sta_pin {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    error "eco_tree: pin $name is not found in the timing graph"
  }
  return $pin
}

# The node nearest a pin's access, within 2 um, on M1 or M2 first
proc eco_tree::pin_node {object} {
  variable X
  variable Y
  variable L
  lassign [eco_slew::point_of $object] x y
  set best ""
  set best_d 0
  foreach id [array names X] {
    set d [expr {abs($X($id) - $x) + abs($Y($id) - $y)}]
    if {$L($id) ni {M1 M2}} {
      incr d [ord::microns_to_dbu 1.0]
    }
    if {$best eq "" || $d < $best_d} {
      set best $id
      set best_d $d
    }
  }
  if {$best eq "" || $best_d > [ord::microns_to_dbu 3.0]} {
    return ""
  }
  return $best
}

# Root the graph at the driver's node: parent, edge values, breadth-first
# order. Returns the number of nodes reached.
proc eco_tree::root {root} {
  variable adj
  variable parent
  variable er
  variable ec
  variable order
  array unset parent
  array unset er
  array unset ec
  set parent($root) ""
  set er($root) 0.0
  set ec($root) 0.0
  set order [list $root]
  for {set i 0} {$i < [llength $order]} {incr i} {
    set id [lindex $order $i]
    foreach link $adj($id) {
      lassign $link next r c
      if {[info exists parent($next)]} {
        continue
      }
      set parent($next) $id
      set er($next) $r
      set ec($next) $c
      lappend order $next
    }
  }
  return [llength $order]
}

proc eco_tree::slope_of {master} {
  variable slope
  if {[regexp {x(\d+)} [lindex [split $master _] 0] - strength] && $strength > 0} {
    return [expr {$slope / $strength}]
  }
  return $slope
}

# The worst load's estimated slew over its limit, with buffers on the cut
# nodes (a dict node -> master) and the driver's master at the root
proc eco_tree::worst {cuts driver_master {detail 0}} {
  variable order
  variable parent
  variable er
  variable ec
  variable pins_at
  variable limit_at
  variable pin_cap
  variable k_wire
  set cin $pin_cap
  # Load behind each node, within its part of the tree
  set n [llength $order]
  array set down {}
  for {set i [expr {$n - 1}]} {$i >= 0} {incr i -1} {
    set id [lindex $order $i]
    set c [expr {[info exists pins_at($id)] ? [llength $pins_at($id)] * $pin_cap : 0.0}]
    if {[info exists down($id)]} {
      set c [expr {$c + $down($id)}]
    }
    set down($id) $c
    set up $parent($id)
    if {$up ne ""} {
      set seen [expr {[dict exists $cuts $id] ? $cin : $c}]
      set add [expr {$ec($id) + $seen}]
      if {[info exists down($up)]} {
        set down($up) [expr {$down($up) + $add}]
      } else {
        set down($up) $add
      }
    }
  }
  # Elmore delay from each part's driver, and that driver
  set root [lindex $order 0]
  set worst 0.0
  set worst_node ""
  array set delay {}
  array set owner {}
  set delay($root) 0.0
  set owner($root) $root
  foreach id [lrange $order 1 end] {
    set up $parent($id)
    set base [expr {[dict exists $cuts $up] ? 0.0 : $delay($up)}]
    set own [expr {[dict exists $cuts $up] ? $up : $owner($up)}]
    set seen [expr {[dict exists $cuts $id] ? $cin : $down($id)}]
    set delay($id) [expr {$base + $er($id) * ($ec($id) / 2.0 + $seen)}]
    set owner($id) $own
    if {[dict exists $cuts $id] || [info exists pins_at($id)]} {
      set master [expr {$own eq $root ? $driver_master : [dict get $cuts $own]}]
      set drive [expr {[slope_of $master] * $down($own)}]
      set wire [expr {$k_wire * $delay($id)}]
      set slew [expr {sqrt($drive * $drive + $wire * $wire)}]
      set limit [expr {[info exists limit_at($id)] && ![dict exists $cuts $id] ? $limit_at($id) : $::eco_tree::target}]
      set ratio [expr {$slew / $limit}]
      if {$ratio > $worst} {
        set worst $ratio
        set worst_node $id
      }
      if {$detail} {
        utl::report [format "  node %s (%s %.1f %.1f): slew %.1f ps (drive %.1f, wire %.1f), limit %.0f" $id $::eco_tree::L($id) \
          [ord::dbu_to_microns $::eco_tree::X($id)] [ord::dbu_to_microns $::eco_tree::Y($id)] $slew $drive $wire $limit]
      }
    }
  }
  return [list $worst $worst_node]
}

# A free site beside a node, on the repeater pass's rules in turn
# The repeater pass's rules within its reach (8 um) first, then within
# far_reach, and there also with V2 vias of other nets over the site (their
# M2 wires over it are already allowed, and the local route takes off the
# nets whose M2 wires lie over a new cell)
proc eco_tree::site_at {id width net_name} {
  variable X
  variable Y
  variable L
  variable far_reach
  set saved_rule $::eco_buffer::blocking
  set saved_reach $::eco_buffer::reach
  set tries {}
  foreach rule $::eco_buffer::rules {
    lappend tries [list $saved_reach $rule]
  }
  foreach rule [concat $::eco_buffer::rules {{M1 V1}}] {
    lappend tries [list $far_reach $rule]
  }
  set found {}
  foreach try $tries {
    lassign $try reach rule
    set ::eco_buffer::reach $reach
    set ::eco_buffer::blocking $rule
    set site [eco_buffer::free_site $X($id) $Y($id) $width $net_name]
    if {$site ne ""} {
      dict incr ::eco_buffer::by_rule "[join $rule +] within $reach um"
      lassign $site sx sy orient
      set found [list $sx $sy $orient $L($id) $X($id) $Y($id)]
      break
    }
  }
  set ::eco_buffer::blocking $saved_rule
  set ::eco_buffer::reach $saved_reach
  return $found
}

# Plan and insert the buffers of one net whose driver is a cell. pins is the
# net's loads as STA pins with their limits: {pin limit}. Returns the
# number of buffers inserted.
proc eco_tree::buffer_net {net driver loads} {
  variable pins_at
  variable limit_at
  variable order
  variable parent
  variable L
  variable X
  variable Y
  variable max_buffers
  variable buffer_cell
  variable stats
  set name [$net getName]
  eco_buffer::prepare
  build $net
  set root [pin_node $driver]
  if {$root eq ""} {
    utl::warn ECO 11 "Tree: no wire at the driver of $name"
    incr stats(unreached)
    return 0
  }
  root $root
  array unset pins_at
  array unset limit_at
  set pin_node_of [dict create]
  foreach load $loads {
    lassign $load pin limit
    set id [pin_node [sta::sta_to_db_pin $pin]]
    if {$id eq "" || ![info exists parent($id)]} {
      utl::warn ECO 12 "Tree: load [get_full_name $pin] of $name is not on the wire from its driver"
      incr stats(unreached)
      return 0
    }
    lappend pins_at($id) $pin
    set limit_at($id) [expr {[info exists limit_at($id)] ? min($limit_at($id), $limit) : $limit}]
  }
  set driver_master [[[$driver getInst] getMaster] getName]
  set cuts [dict create]
  lassign [worst $cuts $driver_master] current
  set before $current
  set apart [ord::microns_to_dbu [expr {$::eco_buffer::reach / 2.0}]]
  # Points over a lane find no site: on the threshold pass's top, 330 of
  # the first 415 points tried lay over one (most on M6)
  set blocks [eco_slew::block_boxes [ord::get_db_block]]
  set candidates {}
  foreach id [lrange $order 1 end] {
    if {$L($id) eq "M1" || [info exists pins_at($id)]} {
      continue
    }
    set inside 0
    foreach box $blocks {
      lassign $box x0 y0 x1 y1
      if {$X($id) > $x0 && $X($id) < $x1 && $Y($id) > $y0 && $Y($id) < $y1} {
        set inside 1
        break
      }
    }
    if {!$inside} {
      lappend candidates $id
    }
  }
  while {$current > 1.0 && [dict size $cuts] < $max_buffers} {
    set scored {}
    foreach id $candidates {
      if {[dict exists $cuts $id]} {
        continue
      }
      set trial $cuts
      dict set trial $id $buffer_cell
      lappend scored [list [lindex [worst $trial $driver_master] 0] $id]
    }
    set chosen ""
    set tried {}
    foreach entry [lsort -real -index 0 $scored] {
      lassign $entry score id
      if {$score >= $current * 0.99 || [llength $tried] >= $::eco_tree::tries} {
        break
      }
      set near 0
      foreach seen $tried {
        if {abs($X($id) - $X($seen)) < $apart && abs($Y($id) - $Y($seen)) < $apart} {
          set near 1
          break
        }
      }
      if {$near} {
        continue
      }
      lappend tried $id
      set master $buffer_cell
      set site [site_at $id [[[ord::get_db] findMaster $master] getWidth] $name]
      if {$site eq ""} {
        set master $::eco_tree::narrow_cell
        set site [site_at $id [[[ord::get_db] findMaster $master] getWidth] $name]
        if {$site ne ""} {
          set trial $cuts
          dict set trial $id $master
          set score [lindex [worst $trial $driver_master] 0]
          if {$score >= $current * 0.99} {
            continue
          }
        }
      }
      if {$site ne ""} {
        set chosen [list $id $score $site $master]
        break
      }
    }
    if {$chosen eq ""} {
      break
    }
    lassign $chosen id score site master
    dict set cuts $id $master
    set sites($id) $site
    # Hold the site for the next buffer's search
    lassign $site sx sy
    set width [[[ord::get_db] findMaster $master] getWidth]
    eco_buffer::take $sx $sy [expr {$sx + $width}] [expr {$sy + $::eco_buffer::row_height}]
    set current $score
  }
  if {$current > 1.0} {
    incr stats(unmet)
  }
  utl::report [format "Tree: %s (%s, %d nodes): %d buffers, worst estimate %.2f of its limit, was %.2f" \
    $name $driver_master [llength $order] [dict size $cuts] $current $before]
  if {[dict size $cuts] == 0} {
    return 0
  }
  # Each cut's sinks: the loads and the cuts whose nearest cut above it is
  set above [dict create $root $root]
  set depth [dict create]
  set index 0
  foreach id $order {
    dict set depth $id $index
    incr index
    if {$id eq $root} {
      continue
    }
    set up $parent($id)
    set owner [expr {[dict exists $cuts $up] ? $up : [dict get $above $up]}]
    dict set above $id $owner
  }
  # The cuts from the loads' end back to the driver
  set ordered [lsort -integer -decreasing -command [list apply {{depth a b} {
    expr {[dict get $depth $a] - [dict get $depth $b]}
  }} $depth] [dict keys $cuts]]
  set ::eco_buffer::last_shapes [eco_buffer::wire_shapes $net]
  set inserted [dict create]
  set added 0
  foreach cut $ordered {
    set sinks {}
    foreach id [array names pins_at] {
      set owner [expr {[dict exists $cuts $id] ? $id : [dict get $above $id]}]
      if {$owner eq $cut} {
        lappend sinks {*}$pins_at($id)
      }
    }
    foreach other [dict keys $inserted] {
      if {[dict get $above $other] eq $cut} {
        lappend sinks [dict get $inserted $other]
      }
    }
    if {[llength $sinks] == 0} {
      error "eco_tree: a buffer on $name has no loads"
    }
    lassign $sites($cut) sx sy
    set buffer_name tree_buffer_$stats(buffers)
    incr stats(buffers)
    set first [lindex $sinks 0]
    insert_buffer -buffer_cell [dict get $cuts $cut] -net [get_nets -of_objects $first] -load_pins $sinks \
      -location [list [ord::dbu_to_microns $sx] [ord::dbu_to_microns $sy]] \
      -buffer_name $buffer_name -net_name ${buffer_name}_net
    # The resizer may prefix the name with a module's: the buffer is the
    # new driver of the first sink
    set inst ""
    foreach iterm [[[sta::sta_to_db_pin $first] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
      }
    }
    if {$inst eq ""} {
      error "eco_tree: buffer $buffer_name on $name is not found"
    }
    eco_buffer::place_on_site $inst $name $sites($cut)
    lappend ::eco_slew::buffers [$inst getName]
    # The buffer's input, found from its iterm: a name inside a module
    # holds escaped brackets, which a second escape would break (on the
    # first tree pass's top, the buffers of eight chains inside modules were
    # left on the old net beside the buffer above them, not behind it)
    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set input [sta_pin $iterm]
      }
    }
    if {$input eq ""} {
      error "eco_tree: buffer [$inst getName] on $name has no input"
    }
    dict set inserted $cut $input
    incr added
  }
  return $added
}

# Move a port's input buffer along the port's wire, to where its input's
# estimate meets the target, and give it the tree buffers' drive
proc eco_tree::move_port_buffer {net port load limit} {
  variable order
  variable parent
  variable pins_at
  variable limit_at
  variable L
  variable X
  variable Y
  variable stats
  variable buffer_cell
  set name [$net getName]
  set iterm [sta::sta_to_db_pin $load]
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {![string match BUF* $master] || [$net getITermCount] != 1} {
    utl::warn ECO 13 "Tree: port net $name has no single input buffer to move"
    return 0
  }
  eco_buffer::prepare
  build $net
  set root [pin_node $port]
  set end [pin_node $iterm]
  if {$root eq "" || $end eq ""} {
    utl::warn ECO 14 "Tree: port net $name is not found on its wire"
    incr stats(unreached)
    return 0
  }
  root $root
  if {![info exists parent($end)]} {
    utl::warn ECO 14 "Tree: port net $name is not found on its wire"
    incr stats(unreached)
    return 0
  }
  # The points from the load back to the port, and the port's estimate at
  # each (the port's drive counted as a strength-1 cell's, its input
  # transition being the SDC's)
  set way {}
  for {set id $end} {$id ne ""} {set id $parent($id)} {
    lappend way $id
  }
  set output ""
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} {
      set output [$term getNet]
    }
  }
  if {$output eq "" || $output eq "NULL"} {
    utl::warn ECO 13 "Tree: port net $name's input buffer drives no net"
    return 0
  }
  set width [[[ord::get_db] findMaster $buffer_cell] getWidth]
  foreach id $way {
    if {$L($id) eq "M1"} {
      continue
    }
    array unset pins_at
    array unset limit_at
    set pins_at($id) [list $load]
    set limit_at($id) $limit
    lassign [worst [dict create] BUFx12f_ASAP7_75t_L] score
    if {$score > 0.9} {
      continue
    }
    set site [site_at $id $width $name]
    if {$site eq ""} {
      continue
    }
    lassign $site sx sy orient
    set old_shapes [concat [eco_buffer::wire_shapes $net] [eco_buffer::wire_shapes $output]]
    replace_cell [get_cells -of_objects $load] [lindex [get_lib_cells */$buffer_cell] 0]
    set ::eco_buffer::last_shapes $old_shapes
    eco_buffer::place_on_site $inst $name $site
    incr stats(moved)
    utl::report [format "Tree: port net %s: input buffer %s moved to %.1f %.1f, estimate %.2f of its limit" \
      $name [$inst getName] [ord::dbu_to_microns $sx] [ord::dbu_to_microns $sy] $score]
    return 1
  }
  utl::warn ECO 15 "Tree: port net $name finds no site for its input buffer"
  incr stats(unmet)
  return 0
}

# A net left without a buffer whose wire runs in the strips between the
# lanes and the die's north or south edge, outside the core's rows, on M2 to
# M5: there a port's net into lane 3's corner ran 139 um on M2 at y = 0.45
# um, and a passing-bus net 139 um on M2 above the core (sign-off's
# 329.6 to 374.2 ps on the tree pass's top), where no site lies. The lanes
# block M1 to M5 only, so with those layers closed in the strips the global
# router takes such a net over the lane on M6 and M7, whose resistance per
# um is a quarter of M2's; its guides are then the global route's.
proc eco_tree::promote_if_in_strips {net} {
  variable promote
  variable strip_min
  set core [[ord::get_db_block] getCoreArea]
  set length 0
  foreach shape [eco_buffer::wire_shapes $net] {
    if {[lindex $shape 0] eq "via"} {
      continue
    }
    lassign $shape layer x0 y0 x1 y1
    if {$layer ni {M2 M3 M4 M5}} {
      continue
    }
    if {$y1 <= [$core yMin] || $y0 >= [$core yMax]} {
      incr length [expr {max($x1 - $x0, $y1 - $y0)}]
    }
  }
  if {$length >= [ord::microns_to_dbu $strip_min]} {
    lappend promote [$net getName]
    utl::report [format "Tree: %s keeps no buffer and runs %.1f um in the strips: routed again over the lanes" \
      [$net getName] [ord::dbu_to_microns $length]]
  }
}

# The slew step of the repeater pass in this mode: every net in over (name
# -> its loads over the target) is planned on its tree
proc eco_tree::plan {over} {
  variable stats
  set block [ord::get_db_block]
  set ::eco_tree::target [expr {$::eco_slew::limit * (1.0 - $::eco_slew::margin / 100.0)}]
  dict for {name over_pins} $over {
    set net [$block findNet $name]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    set port ""
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set port $bterm
      }
    }
    # Every load of the net, with its limit (a block's pins only over the
    # block limit, where one is set)
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set pin [sta_pin $iterm]
      set limit $::eco_tree::target
      if {$::eco_slew::block_limit > 0 && [[[$iterm getInst] getMaster] getType] eq "BLOCK"} {
        set limit $::eco_slew::block_limit
      }
      lappend loads [list $pin $limit]
    }
    incr stats(nets)
    set done 0
    if {$driver ne ""} {
      set done [buffer_net $net $driver $loads]
    } elseif {$port ne "" && [llength $loads] == 1} {
      incr stats(ports)
      set done [move_port_buffer $net $port [lindex $loads 0 0] [lindex $loads 0 1]]
    } else {
      utl::warn ECO 16 "Tree: $name has neither a cell driver nor one port load"
      incr stats(unreached)
    }
    if {!$done} {
      promote_if_in_strips $net
    }
  }
  utl::report [format "Tree: %d slew nets (%d from ports): %d buffers inserted, %d port buffers moved; %d nets still over on the estimates, %d not found on their wires; %d nets without a buffer to be routed again over the lanes" \
    $stats(nets) $stats(ports) $stats(buffers) $stats(moved) $stats(unmet) $stats(unreached) [llength $::eco_tree::promote]]
}
