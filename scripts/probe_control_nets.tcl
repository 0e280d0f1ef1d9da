# Slew and fanout of the control nets and port buffers
#
# Reads a placed database (PROBE_ODB, under the level's results) with one
# mode's SDC (PROBE_SDC), estimates the wires from the placement and
# reports, for every control net (those named in CONTROL_NETS and every
# other net over CONTROL_FANOUT sinks through buffers, clocks aside), its
# sinks, buffers, depth, largest fanout and worst slew, then the pins over
# their slew limit and the ports that switch without a buffer. Run through
# `make probe-control-top`. It writes nothing.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(PROBE_ODB)
read_sdc $::env(PROBE_SDC)
set_dont_use $::env(DONT_USE_CELLS)

# Estimate as the top's sessions do, without freeing scan_en
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_wire_rc -signal -layers {M6 M7}
set block [ord::get_db_block]

# Trace each control net through its buffers
proc is_buffer {inst} {
  return [regexp {^BUFx} [[$inst getMaster] getName]]
}
proc trace_tree {net depth nets_var leaves_var buffers_var} {
  upvar $nets_var nets $leaves_var leaves $buffers_var buffers
  lappend nets $net
  set deepest $depth
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_buffer $inst] && [[$inst findITerm Y] getNet] ne "NULL"} {
      lappend buffers $inst
      set deepest [expr {max($deepest, [trace_tree [[$inst findITerm Y] getNet] [expr {$depth + 1}] nets leaves buffers])}]
    } else {
      lappend leaves $iterm
    }
  }
  return $deepest
}
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set named {}
foreach name $::env(CONTROL_NETS) {
  if {[set bterm [$block findBTerm $name]] ne "NULL"} {
    lappend named [$bterm getNet]
  } elseif {[set net [$block findNet $name]] ne "NULL"} {
    lappend named $net
  } else {
    utl::error FLW 945 "CONTROL_NETS names $name, which is no port or net"
  }
}
set roots {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getName] in $clock_ports} {
    continue
  }
  set driven_by_buffer 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [is_buffer [$iterm getInst]]} {
      set driven_by_buffer 1
    }
  }
  if {$driven_by_buffer && $net ni $named} {
    continue
  }
  set nets {}
  set leaves {}
  set buffers {}
  set depth [trace_tree $net 0 nets leaves buffers]
  if {[llength $leaves] <= $::env(CONTROL_FANOUT) && $net ni $named} {
    continue
  }
  set clock 0
  foreach leaf $leaves {
    if {[[$leaf getMTerm] getSigType] eq "CLOCK" || [[$leaf getMTerm] getName] in {CLK GCLK}} {
      set clock 1
    }
  }
  if {!$clock} {
    lappend roots [list $net $nets $leaves $buffers $depth]
  }
}

# Report each control net, with the wires of the flow's estimate and then
# with the platform's single estimate for every signal wire, as a check on
# wires that routing puts on the lower layers
set timer_pins [dict create]
foreach pin [get_pins -hierarchical *] {
  dict set timer_pins [sta::sta_to_db_pin $pin] $pin
}
proc report_roots {label} {
  estimate_parasitics -placement
  set limit_over [sta::max_slew_violation_count]
  set summary {0.0 "" 0 0}
  foreach root $::roots {
    lassign $root net nets leaves buffers depth
    set worst 0.0
    set worst_pin ""
    set fanout 0
    foreach tree_net $nets {
      set loads 0
      foreach iterm [$tree_net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        incr loads
        set slew [get_property [dict get $::timer_pins $iterm] slew_max]
        if {$slew > $worst} {
          set worst $slew
          set worst_pin [get_full_name [dict get $::timer_pins $iterm]]
        }
      }
      set fanout [expr {max($fanout, $loads)}]
    }
    puts [format "CONTROL %s %-40s sinks %5d buffers %4d depth %2d fanout %4d slew %7.1f ps at %s" \
      $label [$net getName] [llength $leaves] [llength $buffers] $depth $fanout $worst $worst_pin]
    lassign $summary worst_all worst_net fanout_all buffers_all
    if {$worst > $worst_all} {
      set worst_all $worst
      set worst_net [$net getName]
    }
    set summary [list $worst_all $worst_net [expr {max($fanout_all, $fanout)}] [expr {$buffers_all + [llength $buffers]}]]
  }
  lassign $summary worst_all worst_net fanout_all buffers_all
  puts [format "SUMMARY %s: %d control nets, %d buffers, largest fanout %d, worst slew %.1f ps (%s); %d pins over their slew limit" \
    $label [llength $::roots] $buffers_all $fanout_all $worst_all $worst_net $limit_over]
}
report_roots estimate
report_check_types -max_slew -violators -digits 1
set_wire_rc -signal -resistance 3.23151E-02 -capacitance 1.73323E-01
report_roots single

# List the ports that switch without a buffer of their own
set bare {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports} {
    continue
  }
  set others {}
  foreach iterm [$net getITerms] {
    lappend others [[$iterm getInst] getMaster]
  }
  if {[llength $others] == 0 || ([$bterm getIoType] eq "OUTPUT" && [regexp {^TIE} [[lindex $others 0] getName]])} {
    continue
  }
  if {[llength $others] > 1 || ![regexp {^BUFx} [[lindex $others 0] getName]]} {
    lappend bare [$bterm getName]
  }
}
puts "PORTS [llength $bare] switching ports without a buffer of their own: [lrange $bare 0 59]"
