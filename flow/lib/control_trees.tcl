# Port buffers and control trees

# Share the state below with this file's procedures, because the flow
# sources its hook scripts inside a procedure
global blocked inner created serial tree_master moved_buffers

set block [ord::get_db_block]
set core [$block getCoreArea]
proc microns {value} {
  return [ord::microns_to_dbu $value]
}

# Find the blocks that no cell may sit over
# A point over a block, or within CONTROL_KEEPOUT of it, moves to the
# nearest of the block's four sides that leaves it inside the core and off
# every block.
set blocked {}
set halo [microns $::env(CONTROL_KEEPOUT)]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend blocked [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
set inner [list [expr {[$core xMin] + [microns 1.0]}] [expr {[$core yMin] + [microns 1.0]}] \
  [expr {[$core xMax] - [microns 1.0]}] [expr {[$core yMax] - [microns 1.0]}]]
proc blocked_at {x y} {
  foreach box $::blocked {
    lassign $box lx ly ux uy
    if {$x > $lx && $x < $ux && $y > $ly && $y < $uy} {
      return $box
    }
  }
  return ""
}
proc legal_point {x y} {
  lassign $::inner lx ly ux uy
  set x [expr {min(max($x, $lx), $ux)}]
  set y [expr {min(max($y, $ly), $uy)}]
  set box [blocked_at $x $y]
  if {$box eq ""} {
    return [list $x $y]
  }
  lassign $box bx1 by1 bx2 by2
  set best ""
  foreach candidate [list [list $bx1 $y] [list $bx2 $y] [list $x $by1] [list $x $by2]] {
    lassign $candidate cx cy
    if {$cx < $lx || $cx > $ux || $cy < $ly || $cy > $uy || [blocked_at $cx $cy] ne ""} {
      continue
    }
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $cx $cy]
    }
  }
  if {$best eq ""} {
    utl::error FLW 940 "No legal point near [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] um"
  }
  return [lrange $best 1 2]
}

# Place new buffers and nets
set created {}
set serial 0
proc new_name {prefix} {
  while {[[ord::get_db_block] findInst ${prefix}_$::serial] ne "NULL"
         || [[ord::get_db_block] findNet ${prefix}_net_$::serial] ne "NULL"} {
    incr ::serial
  }
  set name ${prefix}_$::serial
  incr ::serial
  return $name
}
proc add_buffer {prefix master x y} {
  set block [ord::get_db_block]
  set name [new_name $prefix]
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  lassign [legal_point $x $y] x y
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  [$inst findITerm Y] connect $net
  lappend ::created $inst
  return $inst
}
proc pin_point {object} {
  if {[catch {$object getAvgXY} result] == 0 && [lindex $result 0]} {
    return [lrange $result 1 2]
  }
  if {[catch {$object getInst} inst] == 0} {
    set box [$inst getBBox]
  } else {
    set box [$object getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc is_buffer {inst} {
  return [regexp {^BUFx} [[$inst getMaster] getName]]
}
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

set tree_master [[ord::get_db] findMaster $::env(CONTROL_BUFFER)]

# Join nodes to a driver's net, with repeaters on every link over CONTROL_LINK
proc attach {net point nodes} {
  set link [microns $::env(CONTROL_LINK)]
  foreach node $nodes {
    lassign $node pin x y
    lassign $point from_x from_y
    set current $net
    while {abs($x - $from_x) + abs($y - $from_y) > $link} {
      set step_x [expr {min($link, abs($x - $from_x))}]
      set step_y [expr {$link - $step_x}]
      set from_x [expr {$from_x + ($x >= $from_x ? $step_x : -$step_x)}]
      set from_y [expr {$from_y + ($y >= $from_y ? min($step_y, $y - $from_y) : -min($step_y, $from_y - $y))}]
      set repeater [add_buffer control_buffer $::tree_master $from_x $from_y]
      [$repeater findITerm A] connect $current
      set current [[$repeater findITerm Y] getNet]
      lassign [$repeater getLocation] from_x from_y
    }
    $pin disconnect
    $pin connect $current
  }
}

# Buffer every port that switches, next to its pin
# The floorplan buffers the AXI, point and passing-bus ports into their
# regions. The others lost their buffers to the timing mode of global
# placement, and scan_en, held constant by the functional SDC, got none.
# Clock ports are the tree builder's. Each new port net is kept as it is,
# so that no repair puts its buffer elsewhere or takes it out.
set port_master [[ord::get_db] findMaster $::env(TOP_PORT_BUFFER)]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

# Move a port's buffer beside its pin where the pin faces open rows
# The AXI, point and passing-bus pins face a lane row, and the floorplan
# has put their buffers in its regions, so those stay.
proc move_beside_pin {inst x y} {
  lassign [legal_point $x $y] legal_x legal_y
  if {abs($legal_x - $x) + abs($legal_y - $y) > [microns 5.0]} {
    return
  }
  lassign [pin_point [$inst findITerm A]] buffer_x buffer_y
  if {abs($legal_x - $buffer_x) + abs($legal_y - $buffer_y) > [microns 10.0]} {
    set master [$inst getMaster]
    $inst setLocation [expr {$legal_x - [$master getWidth] / 2}] [expr {$legal_y - [$master getHeight] / 2}]
    incr ::moved_buffers
  }
}
set moved_buffers 0
set port_roots [dict create]
set added 0
set kept 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set name [$bterm getName]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || $name in $clock_ports} {
    continue
  }
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend sinks $iterm
    }
  }
  set driver [net_driver $net]
  lassign [pin_point $bterm] x y
  if {[$bterm getIoType] eq "INPUT"} {
    if {[llength $sinks] == 0} {
      continue
    }
    if {[llength $sinks] == 1 && [is_buffer [[lindex $sinks 0] getInst]]} {
      move_beside_pin [[lindex $sinks 0] getInst] $x $y
      dict set port_roots $name [[lindex $sinks 0] getInst]
      $net setDoNotTouch 1
      incr kept
      continue
    }
    set buffer [add_buffer port_buffer $port_master $x $y]
    attach [[$buffer findITerm Y] getNet] [pin_point [$buffer findITerm Y]] \
      [lmap iterm $sinks {concat [list $iterm] [pin_point $iterm]}]
    [$buffer findITerm A] connect $net
    dict set port_roots $name $buffer
  } elseif {[$bterm getIoType] eq "OUTPUT"} {
    if {$driver eq "" || [regexp {^TIE} [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    if {[llength $sinks] == 0 && [is_buffer [$driver getInst]]} {
      move_beside_pin [$driver getInst] $x $y
      $net setDoNotTouch 1
      incr kept
      continue
    }
    set buffer [add_buffer port_buffer $port_master $x $y]
    set inside [[$buffer findITerm Y] getNet]
    [$buffer findITerm Y] disconnect
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $inside
    }
    attach $inside [pin_point $driver] [list [concat [list [$buffer findITerm A]] [pin_point [$buffer findITerm A]]]]
    [$buffer findITerm Y] connect $net
  } else {
    continue
  }
  $net setDoNotTouch 1
  incr added
}
utl::report "Port buffers: $added added beside their pins, $kept ports already buffered, $moved_buffers of them moved beside their pins"

# Find the control nets
# A control net is named in CONTROL_NETS (a port or a net), or drives more
# than CONTROL_FANOUT sinks through buffers where that is set, and is no
# clock. Its buffers are taken out and its tree is built anew from the
# placement.
proc trace_leaves {net leaves_var buffers_var} {
  upvar $leaves_var leaves $buffers_var buffers
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_buffer $inst] && ![$inst isDoNotTouch]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && ![$output isDoNotTouch]} {
        lappend buffers $inst
        trace_leaves $output leaves buffers
        continue
      }
    }
    lappend leaves $iterm
  }
  foreach bterm [$net getBTerms] {
    lappend leaves $bterm
  }
}
proc is_clock_leaf {leaf} {
  if {[catch {$leaf getMTerm} mterm]} {
    return 0
  }
  return [expr {[$mterm getSigType] eq "CLOCK" || [$mterm getName] in {CLK GCLK}}]
}
set named {}
foreach name $::env(CONTROL_NETS) {
  if {[dict exists $port_roots $name]} {
    lappend named [[[dict get $port_roots $name] findITerm Y] getNet]
  } elseif {[set net [$block findNet $name]] ne "NULL"} {
    lappend named $net
  } else {
    utl::error FLW 941 "CONTROL_NETS names $name, which is no switching port or net"
  }
}
set port_buffers [dict values $port_roots]
set roots {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getName] in $clock_ports} {
    continue
  }
  set driver [net_driver $net]
  if {$driver eq "" || ([is_buffer [$driver getInst]] && [$driver getInst] ni $port_buffers)} {
    continue
  }
  set leaves {}
  set buffers {}
  trace_leaves $net leaves buffers
  if {$net ni $named && (![info exists ::env(CONTROL_FANOUT)] || [llength $leaves] <= $::env(CONTROL_FANOUT))} {
    continue
  }
  set kind tree
  foreach leaf $leaves {
    if {[catch {$leaf getInst}]} {
      set kind port
      break
    }
    if {[is_clock_leaf $leaf]} {
      set kind clock
      break
    }
  }
  if {$kind eq "port"} {
    utl::warn FLW 942 "[$net getName] drives a port through its buffers and keeps them"
  } elseif {$kind eq "tree"} {
    lappend roots [list $net $leaves $buffers]
  }
}

# Split a set of sinks at the median of its longer side
# Each node is {pin x y}. A group holds at most the given number of nodes
# within the given half perimeter (um).
proc split_nodes {nodes fanout span} {
  set xs [lmap node $nodes {lindex $node 1}]
  set ys [lmap node $nodes {lindex $node 2}]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $nodes] == 1 || ([llength $nodes] <= $fanout && $dx + $dy <= [microns $span])} {
    return [list $nodes]
  }
  set sorted [lsort -integer -index [expr {$dx >= $dy ? 1 : 2}] $nodes]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_nodes [lrange $sorted 0 [expr {$half - 1}]] $fanout $span] \
    [split_nodes [lrange $sorted $half end] $fanout $span]]
}

# Build each tree from its sinks upwards
# Leaf groups take at most CONTROL_LEAF_FANOUT sinks within CONTROL_LEAF_SPAN,
# and each level above at most CONTROL_BRANCH_FANOUT buffers within
# CONTROL_BRANCH_SPAN. Where no group would form, the span doubles. A
# buffer stands at the centre of its group, moved off any lane.
foreach root $roots {
  lassign $root net leaves buffers
  set before [llength $::created]
  foreach leaf $leaves {
    if {[$leaf getNet] ne $net} {
      $leaf disconnect
      $leaf connect $net
    }
  }
  foreach buffer $buffers {
    set output [[$buffer findITerm Y] getNet]
    set ::created [lsearch -all -inline -not -exact $::created $buffer]
    odb::dbInst_destroy $buffer
    if {[llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
      odb::dbNet_destroy $output
    }
  }
  set nodes [lmap leaf $leaves {concat [list $leaf] [pin_point $leaf]}]
  set fanout $::env(CONTROL_LEAF_FANOUT)
  set span $::env(CONTROL_LEAF_SPAN)
  set levels 0
  while {1} {
    set groups [split_nodes $nodes $fanout $span]
    if {[llength $groups] == 1} {
      break
    }
    if {[llength $groups] == [llength $nodes]} {
      set span [expr {2 * $span}]
      continue
    }
    set next {}
    foreach group $groups {
      if {[llength $group] == 1} {
        lappend next [lindex $group 0]
        continue
      }
      set x [expr {round([tcl::mathop::+ {*}[lmap node $group {lindex $node 1}]] / double([llength $group]))}]
      set y [expr {round([tcl::mathop::+ {*}[lmap node $group {lindex $node 2}]] / double([llength $group]))}]
      set buffer [add_buffer control_buffer $tree_master $x $y]
      set point [pin_point [$buffer findITerm A]]
      attach [[$buffer findITerm Y] getNet] $point $group
      lappend next [concat [list [$buffer findITerm A]] $point]
    }
    set nodes $next
    set fanout $::env(CONTROL_BRANCH_FANOUT)
    set span $::env(CONTROL_BRANCH_SPAN)
    incr levels
  }

  # Give a logic driver one buffer beside it to drive the tree
  set driver [net_driver $net]
  if {[$driver getInst] in $::created} {
    attach $net [pin_point $driver] $nodes
  } else {
    set buffer [add_buffer control_buffer $tree_master {*}[pin_point $driver]]
    attach [[$buffer findITerm Y] getNet] [pin_point [$buffer findITerm A]] $nodes
    [$buffer findITerm A] connect $net
  }
  utl::report [format "Control tree %s: %d sinks, %d buffers in place of %d, %d levels" \
    [$net getName] [llength $leaves] [expr {[llength $::created] - $before}] [llength $buffers] $levels]
}

# Size the new buffers for CONTROL_SLEW at their loads
# Each pass steps a buffer up the CONTROL_BUFFERS list where the slew at any
# of its loads is over the target, and estimates the wires again.
proc worst_load_slew {inst} {
  set worst 0.0
  set output [get_pins [$inst getName]/Y]
  foreach load [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
    set worst [expr {max($worst, [get_property $load slew_max])}]
  }
  return $worst
}
set ladder [lmap name $::env(CONTROL_BUFFERS) {[ord::get_db] findMaster $name}]
for {set pass 1} {$pass <= 6} {incr pass} {
  estimate_parasitics -placement
  set resized 0
  set worst 0.0
  foreach inst $created {
    set slew [worst_load_slew $inst]
    set worst [expr {max($worst, $slew)}]
    set step [expr {[lsearch -exact $ladder [$inst getMaster]] + 1}]
    if {$slew > $::env(CONTROL_SLEW) && $step < [llength $ladder]} {
      $inst swapMaster [lindex $ladder $step]
      incr resized
    }
  }
  utl::report [format "Control trees, pass %d: worst load slew %.1f ps, %d buffers resized" $pass $worst $resized]
  if {$resized == 0} {
    break
  }
}
foreach inst $created {
  set slew [worst_load_slew $inst]
  if {$slew > $::env(CONTROL_SLEW)} {
    utl::warn FLW 943 [format "%s (%s) leaves %.1f ps at its loads" [$inst getName] [[$inst getMaster] getName] $slew]
  }
}
utl::report "Control trees and port buffers: [llength $created] buffers placed"
