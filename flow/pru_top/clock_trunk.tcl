# Top clock trunks and taps

set block [ord::get_db_block]
set ::trunk_master [[ord::get_db] findMaster $::env(TOP_CLOCK_TRUNK_BUFFER)]
set ::tap_master [[ord::get_db] findMaster $::env(TOP_CLOCK_TAP_BUFFER)]

# Find the lanes, the spine and the channels
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "pru_lane"} {
    lappend lanes $inst
  }
}
set spine_ly 0.0
set spine_uy 1e9
set west 1e9
set east 0.0
set columns {}
foreach lane $lanes {
  set box [$lane getBBox]
  set west [expr {min($west, [ord::dbu_to_microns [$box xMin]])}]
  set east [expr {max($east, [ord::dbu_to_microns [$box xMax]])}]
  if {[$lane getOrient] eq "R0"} {
    set spine_uy [expr {min($spine_uy, [ord::dbu_to_microns [$box yMin]])}]
    lappend columns [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]]
  } else {
    set spine_ly [expr {max($spine_ly, [ord::dbu_to_microns [$box yMax]])}]
  }
}
set columns [lsort -real -index 0 $columns]
set channels {}
for {set column 1} {$column < [llength $columns]} {incr column} {
  lappend channels [expr {([lindex $columns $column-1 1] + [lindex $columns $column 0]) / 2}]
}
set spine_mid [expr {($spine_ly + $spine_uy) / 2}]
set center [expr {($west + $east) / 2}]
utl::report [format "Clock trunks: spine %.1f to %.1f um, centre x = %.1f um, channels at x = %s um" \
  $spine_ly $spine_uy $center [join [lmap x $channels {format %.1f $x}] ", "]]

# Place one clock buffer driven by a net, and give its output net
# The net takes a name of its own, since a Verilog netlist keeps nets and
# instances in one name space: with both called alike, sign-off's netlist
# reader stopped on the top of runs/r11.
proc clock_buffer {name master input x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [ord::microns_to_dbu [expr {$x - [ord::dbu_to_microns [$master getWidth]] / 2}]] \
    [ord::microns_to_dbu [expr {$y - [ord::dbu_to_microns [$master getHeight]] / 2}]]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $input
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $output
    }
  }
  return $output
}

# Run buffers in a straight line from the input net's driver, no further
# apart than the spacing, the last one at the end. Gives the output nets.
proc buffer_run {name master input x0 y0 x1 y1} {
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set steps [expr {max(1, int(ceil($length / $::env(TOP_CLOCK_BUFFER_SPACING))))}]
  set nets {}
  set net $input
  for {set step 1} {$step <= $steps} {incr step} {
    set x [expr {$x0 + ($x1 - $x0) * $step / $steps}]
    set y [expr {$y0 + ($y1 - $y0) * $step / $steps}]
    set net [clock_buffer ${name}_$step $master $net $x $y]
    lappend nets $net
  }
  return $nets
}

# Chain buffers close together at one spot, and give the last output net
proc buffer_chain {name master input count x y} {
  set net $input
  for {set step 0} {$step < $count} {incr step} {
    set net [clock_buffer ${name}_$step $master $net $x $y]
  }
  return $net
}

# Take every sink off a clock's port net
proc clock_sinks {block clock} {
  set net [[$block findBTerm $clock] getNet]
  set sinks {}
  foreach iterm [$net getITerms] {
    lappend sinks $iterm
    $iterm disconnect
  }
  return [list $net $sinks]
}

proc is_gate {iterm} {
  return [string match ICG* [[[$iterm getInst] getMaster] getName]]
}

# Move each clock gate to the centre of its registers
# The tree builder moves a gate there itself, but only after it has built
# the tree above it, which then reached the gate over a 65 um wire from
# another tap. Moved first, the gate joins the tap of its registers.
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  set xs {}
  set ys {}
  foreach load [expr {$net eq "NULL" ? {} : [$net getITerms]}] {
    if {[$load isInputSignal]} {
      lassign [$load getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs]} {
    $inst setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] - [[$inst getMaster] getWidth] / 2}] \
      [expr {[tcl::mathop::+ {*}$ys] / [llength $ys] - [[$inst getMaster] getHeight] / 2}]
  }
}

proc sink_x {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [ord::dbu_to_microns $x]
}

proc sink_y {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [ord::dbu_to_microns $y]
}

# Give the clock gates of a tap one net, and its plain registers another
# The registers behind a gate wait for the gate and its own small tree, so
# the step after the tree delays each tap's plain branch to meet them.
set ::tap_nets {}
proc tap {name input sinks x y} {
  set gates {}
  set plain {}
  foreach iterm $sinks {
    if {[is_gate $iterm]} {
      lappend gates $iterm
    } else {
      lappend plain $iterm
    }
  }
  if {[llength $gates]} {
    set net [clock_buffer ${name}_gates $::tap_master $input $x $y]
    foreach iterm $gates {
      $iterm connect $net
    }
    lappend ::tap_nets [$net getName]
  }
  if {[llength $plain]} {
    set net [clock_buffer ${name}_plain $::tap_master $input $x $y]
    foreach iterm $plain {
      $iterm connect $net
    }
    lappend ::tap_nets [$net getName]
  }
  utl::report [format "Tap %s at %.1f %.1f um: %d clock gates, %d plain registers" $name $x $y [llength $gates] [llength $plain]]
}

# Core clock trunk along the spine
# The trunk runs east from the west clock pin at the spine's middle height,
# with a stop at each lane column's clock pins and at the spine's centre.
# The lanes are hung on their column's stop after the tree is built
# (after_tree.tcl), once the registers' arrival is known.
lassign [clock_sinks $block core_clk] core_net core_sinks
set ::lane_stops {}
set registers {}
foreach iterm $core_sinks {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend ::lane_stops $iterm
  } else {
    lappend registers $iterm
  }
}
set stops [lsort -real -unique [concat [lmap iterm $::lane_stops {format %.3f [sink_x $iterm]}] [format %.3f $center]]]
set stop_nets {}
set net $core_net
set previous ""
foreach stop $stops {
  if {$previous eq ""} {
    set net [clock_buffer clock_trunk_0 $::trunk_master $net $stop $spine_mid]
  } else {
    set run [buffer_run clock_trunk_[llength $stop_nets] $::trunk_master $net $previous $spine_mid $stop $spine_mid]
    set net [lindex $run end]
  }
  lappend stop_nets $net
  set previous $stop
}
set ::lane_stops [lmap iterm $::lane_stops {
  list $iterm [lindex $stop_nets [lsearch -real $stops [format %.3f [sink_x $iterm]]]]
}]

# Delay the registers' tree behind the lanes' by the lanes' own latency
# The trunk at the spine's centre feeds a chain of TOP_CLOCK_REGISTER_STAGES
# buffers ahead of the register tree. The plan derives the count from the
# lane's latency at the slow corner.
set center_index [lsearch -real $stops [format %.3f $center]]
set net [buffer_chain clock_register_delay $::trunk_master [lindex $stop_nets $center_index] \
  $::env(TOP_CLOCK_REGISTER_STAGES) $center $spine_mid]

# Core clock tree along the spine
# A binary tree along the spine's width from its centre, with a buffer at
# each node and buffers along each branch, ends in TOP_CLOCK_CORE_TAPS taps
# at equal latency. Each tap takes the registers and clock gates of its own
# stretch of the spine.
proc spine_tree {name input x width levels y} {
  if {$levels == 0} {
    return [list [list $x $input]]
  }
  set leaves {}
  foreach side {-1 1} {
    set target [expr {$x + $side * $width / 4}]
    set run [buffer_run ${name}_[expr {$side < 0 ? "w" : "e"}] $::trunk_master $input $x $y $target $y]
    lappend leaves {*}[spine_tree ${name}_[expr {$side < 0 ? "w" : "e"}] [lindex $run end] $target [expr {$width / 2}] [expr {$levels - 1}] $y]
  }
  return $leaves
}
set levels [expr {int(round(log($::env(TOP_CLOCK_CORE_TAPS)) / log(2)))}]
set leaves [spine_tree clock_core $net $center [expr {$east - $west}] $levels $spine_mid]
set width [expr {($east - $west) / [llength $leaves]}]
foreach leaf $leaves {
  lassign $leaf x net
  set members {}
  foreach iterm $registers {
    if {abs([sink_x $iterm] - $x) <= $width / 2 + 1e-6 || ($x - $width / 2 <= $west + 1 && [sink_x $iterm] < $x)
        || ($x + $width / 2 >= $east - 1 && [sink_x $iterm] > $x)} {
      lappend members $iterm
    }
  }
  set registers [lmap iterm $registers {expr {$iterm in $members ? [continue] : $iterm}}]
  tap clock_core_tap_[format %.0f $x] $net $members $x $spine_mid
}
if {[llength $registers]} {
  utl::error FLW 940 "[llength $registers] core_clk sinks lie beyond every tap"
}

# Passing-bus clock
# The bus clock runs its own trunk along the spine to the far channel. The
# near channel is fed through as many buffers as the trunk has between the
# channels, and the step after the tree trims the two feeds to one arrival.
# In each channel a branch runs north and one south from the spine to the
# middle of that half's sinks, at one height in both channels, where a tap
# takes the half's gates and plain registers.
lassign [clock_sinks $block bus_clk] bus_net bus_sinks
set bus_y [expr {$spine_mid - 4.0}]
set net [clock_buffer clock_bus_trunk_0 $::trunk_master $bus_net 3.0 $bus_y]
set run [buffer_run clock_bus_trunk_1 $::trunk_master $net 3.0 $bus_y [lindex $channels 0] $bus_y]
set near [lindex $run end]
set run [buffer_run clock_bus_trunk_2 $::trunk_master $near [lindex $channels 0] $bus_y [lindex $channels end] $bus_y]
set far [lindex $run end]
set feeds [list [buffer_chain clock_bus_channel_delay $::trunk_master $near [llength $run] [lindex $channels 0] $bus_y] $far]
set ::bus_feeds [lmap feed $feeds {$feed getName}]
foreach half {south north} {
  set ys [lmap iterm $bus_sinks {expr {([sink_y $iterm] < $spine_mid) == ($half eq "south") ? [sink_y $iterm] : [continue]}}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  dict set half_y $half [expr {$half eq "south" ? min($y, $spine_ly - 20) : max($y, $spine_uy + 20)}]
}
foreach channel $channels feed $feeds {
  foreach half {south north} {
    set members {}
    foreach iterm $bus_sinks {
      if {abs([sink_x $iterm] - $channel) < 20 && (([sink_y $iterm] < $spine_mid) == ($half eq "south"))} {
        lappend members $iterm
      }
    }
    if {![llength $members]} {
      continue
    }
    set y [dict get $half_y $half]
    set name clock_bus_[format %.0f $channel]_$half
    set run [buffer_run $name $::trunk_master $feed $channel $bus_y $channel $y]
    tap ${name}_tap [lindex $run end] $members $channel $y
  }
}

# Register ring clock
# The ring's registers sit at the spine's west end, beside its pin, so one
# tap at their middle takes them all.
lassign [clock_sinks $block ring_clk] ring_net ring_sinks
set x [expr {[tcl::mathop::+ {*}[lmap iterm $ring_sinks {sink_x $iterm}]] / [llength $ring_sinks]}]
tap clock_ring_tap $ring_net $ring_sinks $x $spine_mid

# List the gated nets below the taps, so that each gets its own tree
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm GCLK] getNet]
    if {$net ne "NULL"} {
      lappend ::tap_nets [$net getName]
    }
  }
}
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) -clk_nets [list [join $::tap_nets " "]]]
utl::report "Clock trunks: [llength $::tap_nets] nets for the tree builder"
