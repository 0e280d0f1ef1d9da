# Clock-tree probe on a placed database
#
# Builds a level's clock tree on its placed database with the tree builder's
# arguments in PROBE_CTS_ARGS, buffers clock wires longer than
# PROBE_MAX_WIRE_LENGTH um when that is set, legalizes, and reports the clock
# nets' longest driver-to-sink distances, the register clock arrivals and
# the timing before any repair. It writes no database. Run through
# `make probe-tree-lane` or `make probe-tree-top` (see mk/probes.mk).

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(PRE_CTS_TCL)
repair_clock_inverters
set_dont_use $::env(DONT_USE_CELLS)
utl::report "Tree arguments: $::env(PROBE_CTS_ARGS)"
clock_tree_synthesis {*}$::env(PROBE_CTS_ARGS)
if {[info exists ::env(PROBE_MAX_WIRE_LENGTH)] && $::env(PROBE_MAX_WIRE_LENGTH) ne ""} {
  repair_clock_nets -max_wire_length $::env(PROBE_MAX_WIRE_LENGTH)
}
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement

# Time the tree with the block's own constraints, as the step after it does
set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC)
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

# Longest driver-to-sink distance of each clock net (Manhattan, um)
set block [ord::get_db_block]
set rows {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {[$iterm isOutputSignal]} {
      set driver [list $x $y]
    } else {
      lappend sinks [list $x $y]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set driver [list [$box xMin] [$box yMin]]
  }
  if {$driver eq ""} {
    continue
  }
  lassign $driver driver_x driver_y
  set longest 0
  foreach sink $sinks {
    lassign $sink x y
    set longest [expr {max($longest, abs($x - $driver_x) + abs($y - $driver_y))}]
  }
  lappend rows [list [$net getName] [ord::dbu_to_microns $longest]]
}
set over50 0
set over100 0
foreach row $rows {
  if {[lindex $row 1] > 50} { incr over50 }
  if {[lindex $row 1] > 100} { incr over100 }
}
utl::report "Clock nets: [llength $rows], longer than 50 um: $over50, longer than 100 um: $over100"
foreach row [lrange [lsort -real -decreasing -index 1 $rows] 0 4] {
  utl::report [format "Long clock net: %s %.1f um" {*}$row]
}

# Register clock arrivals of each clock (the latest over the loaded corners)
foreach clock [all_clocks] {
  set arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
      lappend arrivals $arrival
    }
  }
  if {[llength $arrivals] == 0} {
    continue
  }
  set total 0.0
  foreach arrival $arrivals {
    set total [expr {$total + $arrival}]
  }
  utl::report [format "Register clock arrivals, %s: %d registers, %.1f to %.1f ps, mean %.1f ps" \
    [get_name $clock] [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] \
    [tcl::mathfunc::max {*}$arrivals] [expr {$total / [llength $arrivals]}]]
}
# Worst slew at the clock nets' sink pins (the latest over the loaded corners)
set worst 0.0
set worst_pin ""
set over 0
set unread 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {$pin eq ""} {
      incr unread
      continue
    }
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew > 75.0} {
      incr over
    }
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
}
utl::report [format "Clock pin slew: worst %.1f ps at %s, %d pins over 75 ps, %d pins not found by the timer" \
  $worst $worst_pin $over $unread]
report_clock_skew
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
