# Clock arrivals, slew and slack at one corner

# Reads the tree database that PROBE_TREE_DB names with the one corner in
# CORNERS, as sign-off reads a layout, on placement estimates. Run through
# `make probe-clock-top`.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(PROBE_TREE_DB).odb $::env(PROBE_TREE_DB).sdc
set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC)
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement
set corner [lindex $::env(CORNERS) 0]
set block [ord::get_db_block]

proc ps {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

# Read each register's latency as the port budgets count it
set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
set means [dict create]
dict for {clock pins} $latencies {
  set values {}
  dict for {pin corners} $pins {
    lappend values [lindex [dict values $corners] 0]
  }
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  dict set means $clock $mean
  utl::report "Probe $corner registers $clock: [llength $values], [ps [tcl::mathfunc::min {*}$values]] to [ps [tcl::mathfunc::max {*}$values]] ps, mean [ps $mean] ps"
}

# Find the registers on port paths
# Walk from each data port through combinational cells to the first
# registers, forward from inputs and backward from outputs.
proc port_cone {net forward depth} {
  set found {}
  if {$depth == 0 || $net eq "NULL"} {
    return $found
  }
  foreach iterm [$net getITerms] {
    if {$forward == [$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    if {[$master isSequential]} {
      lappend found [$inst getName]
      continue
    }
    foreach next [$inst getITerms] {
      if {($forward && [$next isOutputSignal]) || (!$forward && [$next isInputSignal])} {
        lappend found {*}[port_cone [$next getNet] $forward [expr {$depth - 1}]]
      }
    }
  }
  return $found
}
set skip {core_clk bus_clk ring_clk core_rst_n bus_rst_n ring_rst_n scan_en}
set port_registers [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getName] in $skip} {
    continue
  }
  foreach name [port_cone [$bterm getNet] [expr {[$bterm getIoType] eq "INPUT"}] 12] {
    dict set port_registers $name 1
  }
}
utl::report "Probe: [dict size $port_registers] registers on port paths"
dict for {clock pins} $latencies {
  set values {}
  dict for {pin corners} $pins {
    if {[dict exists $port_registers [[sta::sta_to_db_inst [$pin instance]] getName]]} {
      lappend values [lindex [dict values $corners] 0]
    }
  }
  if {![llength $values]} {
    continue
  }
  set mean [dict get $means $clock]
  set worst 0.0
  foreach value $values {
    set worst [expr {max($worst, abs($value - $mean))}]
  }
  utl::report "Probe $corner port registers $clock: [llength $values], [ps [tcl::mathfunc::min {*}$values]] to [ps [tcl::mathfunc::max {*}$values]] ps, furthest [ps $worst] ps from the mean"
}

# Report the taps and lanes, each lane's pin midway between its early and
# late arrival as the registers' latencies are
set lead [string trim [read [open $::env(LANE_VIEWS)/pru_lane_latency_${corner}.txt]]]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] isBlock]} {
    set pin [get_pins $name/core_clk]
    set arrival [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
    utl::report [format "Probe %s lane %s: pin %.1f ps, registers %.1f ps against the top's %.1f ps" $corner $name \
      $arrival [expr {$arrival + $lead}] [expr {[dict get $means core_clk] * 1e12}]]
  } elseif {[regexp $::env(PROBE_TAPS) $name]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set pin [get_pins $name/[[$iterm getMTerm] getName]]
        lassign [$inst getLocation] x y
        utl::report [format "Probe %s tap %s at %.1f %.1f um: %.1f ps, %d sinks" $corner $name \
          [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [get_property $pin arrival_max_rise] \
          [expr {[llength [[$iterm getNet] getITerms]] - 1}]]
      }
    }
  }
}

# Walk each clock's network for the worst slew at any of its pins
foreach clock {core_clk bus_clk ring_clk} {
  set nets [list [[$block findBTerm $clock] getNet]]
  set worst 0.0
  set where ""
  set count 0
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      incr count
      if {$slew > $worst} {
        set worst $slew
        set where [get_full_name $pin]
      }
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|ICG)} $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
          }
        }
      }
    }
  }
  utl::report [format "Probe %s slew %s: worst %.1f ps of %d pins, at %s" $corner $clock $worst $count $where]
}

# Report the slack before repair
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
utl::report "Probe $corner endpoints missing setup: [sta::endpoint_violation_count max], hold: [sta::endpoint_violation_count min]"
