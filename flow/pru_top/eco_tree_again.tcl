# Top ECO, tree repeater pass once more, with each net's estimates scaled
# to its extracted slew
#
# The tree pass (eco_buffer.tcl with ECO_BUFFER_SITES=tree, eco_tree.tcl)
# estimates a load's slew from the routed wire's Elmore delay and the
# driver's load, with one factor fitted to sign-off's slews. Run again on
# its own top (the second tree pass), it read 14 of its 37 slew nets under
# their target on those estimates while the session's extracted wires read
# them over it: nets behind weak drivers (BUFx2, BUFx3) whose own input
# edges are slow, which the estimate leaves out.
#
# This pass runs the tree pass as it is, with one change: on each net, the
# estimates are scaled by the ratio of the worst load's extracted slew (over
# its limit) to the estimate of that load's net as it stands, so that the
# net's current state reads as the session reads it and the buffers go in
# until the scaled estimate meets the target. The scale is held to 0.8 to
# 2.5. A port's net is planned as before.

namespace eval eco_tree_again {
  variable scale 1.0
  variable measured 0.0
  variable first 0
  variable low 0.8
  variable high 2.5
  variable scaled 0
}

# The worst estimate, scaled; the first call on a net (no buffers) sets the
# scale
proc eco_tree_again::worst {cuts driver_master {detail 0}} {
  variable scale
  variable measured
  variable first
  variable low
  variable high
  lassign [eco_tree::worst_as_installed $cuts $driver_master $detail] ratio node
  if {$first} {
    set first 0
    if {$ratio > 0 && $measured > 0} {
      set scale [expr {min($high, max($low, $measured / $ratio))}]
    } else {
      set scale 1.0
    }
  }
  return [list [expr {$ratio * $scale}] $node]
}

# A net's worst load over its limit on the session's extracted wires, then
# the tree pass's planning with the scale
proc eco_tree_again::buffer_net {net driver loads} {
  variable measured
  variable first
  variable scale
  variable scaled
  set measured 0.0
  foreach load $loads {
    lassign $load pin limit
    set slew [get_property $pin slew_max]
    if {[string is double -strict $slew]} {
      set measured [expr {max($measured, $slew / $limit)}]
    }
  }
  set first 1
  set scale 1.0
  set added [eco_tree::buffer_net_as_installed $net $driver $loads]
  set first 0
  incr scaled
  utl::report [format "Tree again: %s read %.2f of its limit extracted, estimates scaled by %.2f" \
    [$net getName] $measured $scale]
  set scale 1.0
  return $added
}

# The tree pass defines its planner as eco_buffer.tcl reads eco_tree.tcl,
# and then sets the slew step's plan; the trace on that setting puts the
# scaled procedures in place
namespace eval eco_slew {
  variable plan
}
proc eco_tree_again::install {args} {
  if {[info commands ::eco_tree::worst_as_installed] eq ""} {
    rename ::eco_tree::worst ::eco_tree::worst_as_installed
    proc ::eco_tree::worst {cuts driver_master {detail 0}} {
      return [eco_tree_again::worst $cuts $driver_master $detail]
    }
    rename ::eco_tree::buffer_net ::eco_tree::buffer_net_as_installed
    proc ::eco_tree::buffer_net {net driver loads} {
      return [eco_tree_again::buffer_net $net $driver $loads]
    }
    utl::report "Tree again: the tree pass's estimates are scaled net by net to the extracted slews"
  }
}
trace add variable ::eco_slew::plan write eco_tree_again::install

set ::env(ECO_BUFFER_SITES) tree
source $::env(BLOCK_FLOW)/eco_buffer.tcl
