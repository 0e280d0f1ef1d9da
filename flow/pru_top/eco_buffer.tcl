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
#     5% (eco_slew.tcl; on a lane pin only over ECO_SLEW_BLOCK_LIMIT), halfway
#     between the driver and those loads in the core's rows;
#   - then puts a buffer halfway along each wire that takes over
#     ECO_BUFFER_WIRE ps on a setup path with under ECO_BUFFER_SETUP_MARGIN ps
#     of slack at SS;
#   - closes M2 to M5 to the global router in the strips between each lane
#     and the die's north or south edge, so that the nets it routes cross a
#     lane on M6 and M7;
#   - and routes only the nets whose pins changed, the nets left without a
#     buffer and the nets whose M1 or M2 wires lie over a new cell
#     (eco_local.tcl), globally on every track of M2 to M7; every other net
#     keeps its wires. With the M2 wires over the new cells left in place,
#     the detailed route stalled at 2,576 violations after pass 5, since
#     the router does not clear kept wires.
# A local route of 4,900 nets did not converge on the second pass's database
# (runs/r19); this pass keeps the count to the nets above (1,023).
#
# The pass does not yet give a usable top (run record *The top's repeater
# pass*): with the route stage's layer adjustments its route converged but
# the nets routed again came back up to four times their length (setup
# -598.1 ps); with every track, the detailed route stalled at
# 4,072 violations after pass 10. It is kept as a stage of its own that the
# final stage does not take by default.

namespace eval eco_buffer {
  variable setup_margin [expr {[info exists ::env(ECO_BUFFER_SETUP_MARGIN)] ? $::env(ECO_BUFFER_SETUP_MARGIN) : 15.0}]
  variable wire_min [expr {[info exists ::env(ECO_BUFFER_WIRE)] ? $::env(ECO_BUFFER_WIRE) : 60.0}]
  variable buffer_cell BUFx12f_ASAP7_75t_L
  variable count 0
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
          set point_xy [eco_slew::free_point [eco_slew::point_of [sta::sta_to_db_pin $previous]] \
                          [eco_slew::point_of $iterm] $blocks]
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
  eco_buffer::close_margins
  eco_buffer::free_layers
}

source $::env(BLOCK_FLOW)/eco_slew.tcl
