# Static IR drop of a level

# Read the libraries, the layout and its parasitics
foreach lib $::env(IR_LIBS) {
  read_liberty $lib
}
read_db $::env(IR_LAYOUT)
source [file join [file dirname [info script]] read_parasitics.tcl]
read_layout_parasitics $::env(IR_SPEF)

# Read the functional constraints for the clocks and loads
set ::clock_tree_built 1
source $::env(IR_SDC)

# Give every layer its resistance
# The platform leaves M8 and M9 without one, so they take the extraction
# rules' figures here.
source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Estimate the activity
# Every signal net is given OpenSTA's global activity of IR_ACTIVITY
# transitions per clock period, because no workload activity is read here.
set_power_activity -global -activity $::env(IR_ACTIVITY)

set results [open $::env(IR_RESULTS) w]
set scene [sta::cmd_scene]

# Set each macro to its stated power
# The solver adds a power given here to the timer's own figure on the same
# nodes, so each macro is given the difference, which may be negative.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set logic 0.0
set macros 0.0
set lanes {}
foreach inst [sta::network_leaf_instances] {
  set name [[sta::sta_to_db_inst $inst] getName]
  set master [get_property $inst ref_name]
  set timer [lindex [sta::instance_power $inst $scene] 3]
  if {$master eq $::env(IR_SINK_MASTER)} {
    lappend lanes $name
    set macros [expr {$macros + [dict get $::env(IR_MACRO_POWER) $master]}]
  } elseif {[string match check_ir_sink_* $master]} {
    continue
  } elseif {[dict exists $::env(IR_MACRO_POWER) $master]} {
    set stated [dict get $::env(IR_MACRO_POWER) $master]
    set_pdnsim_inst_power -inst $name -power [expr {$stated - $timer}]
    set macros [expr {$macros + $stated}]
    puts $results "MACRO\t$name\t$master\t$stated\t$timer"
  } elseif {[[[sta::sta_to_db_inst $inst] getMaster] isBlock]} {
    puts $results "ERROR\tmacro $name ($master) has no stated power"
  } else {
    set logic [expr {$logic + $timer}]
  }
}
puts $results "POWER\t$logic\t$macros"

# Draw each lane's current at the via stacks that land on it
# The solver would feed a block at the middle of each of its pin shapes, so
# the current would run along the lane's own M5 straps from the stacks and
# part of the lane's drop would be counted again. The layout read here has
# its lanes off the grid, and a small sink on M5 under every stack instead.
if {[llength $lanes]} {
  set stream [open $::env(IR_SINKS)]
  set sinks {}
  set stacks [dict create]
  while {[gets $stream line] >= 0} {
    lassign [split $line \t] sink lane net
    if {$lane ni $lanes} {
      puts $results "ERROR\tsink line $line names no lane"
      continue
    }
    lappend sinks [list $sink $lane $net]
    dict incr stacks "$lane $net"
  }
  close $stream
  foreach lane $lanes {
    foreach net {VDD VSS} {
      if {![dict exists $stacks "$lane $net"]} {
        puts $results "ERROR\tno $net sink for $lane"
      }
    }
  }
  set stated [dict get $::env(IR_MACRO_POWER) $::env(IR_SINK_MASTER)]
  foreach entry $sinks {
    lassign $entry sink lane net
    set_pdnsim_inst_power -inst $sink -power [expr {$stated / [dict get $stacks "$lane $net"]}]
    puts $results "SINK\t$sink\t$lane\t$net"
  }
}

# Hold both supplies at the corner's voltage
set_pdnsim_net_voltage -net VDD -voltage $::env(IR_VOLTS)
set_pdnsim_net_voltage -net VSS -voltage 0

# Find the net's top-layer wires, where its sources must lie
proc top_wires {net} {
  set level 0
  set wires {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [$box getTechLayer]
      if {[$layer getRoutingLevel] > $level} {
        set level [$layer getRoutingLevel]
        set wires [list [$layer getName]]
      }
      if {[$layer getRoutingLevel] == $level} {
        lappend wires [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $wires
}

# Solve each net from each source file
foreach {net_name sources voltages} $::env(IR_JOBS) {
  set wires [top_wires [$block findNet $net_name]]
  set layer [lindex $wires 0]
  set stream [open $sources]
  set count 0
  while {[gets $stream line] >= 0} {
    lassign [split $line ,] x y
    set x [expr {round($x * $units)}]
    set y [expr {round($y * $units)}]
    set on 0
    foreach box [lrange $wires 1 end] {
      lassign $box left low right high
      if {$left <= $x && $x <= $right && $low <= $y && $y <= $high} {
        set on 1
        break
      }
    }
    if {!$on} {
      puts $results "ERROR\tsource $line of $sources is on no $layer wire of $net_name"
    }
    incr count
  }
  close $stream
  puts $results "SOURCES\t$net_name\t$sources\t$count\t$layer"
  analyze_power_grid -net $net_name -vsrc $sources -voltage_file $voltages
  puts $results "SOLVED\t$net_name\t$sources\t$voltages"
}
puts $results "END"
close $results
