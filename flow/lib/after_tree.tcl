# After the clock tree

set block [ord::get_db_block]

# Buffer every clock wire longer than CTS_MAX_WIRE_LENGTH
# The tree builder leaves the wire from the clock port to its root, and from
# each branch to its leaf buffers, unbuffered. On the routed top such wires
# ran to 229 um: the port wire took 156 ps more at the fast corner than the
# lanes' taps beside the port, and the merger's branch 266 ps. A buffered
# tree is ruled by cell delays, which scale alike at every corner.
if {[info exists ::env(CTS_MAX_WIRE_LENGTH)]} {
  repair_clock_nets -max_wire_length $::env(CTS_MAX_WIRE_LENGTH)
}

# Time the built tree with the block's own constraints
set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC)
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

# Find the mean clock arrival at the registers of each clock
proc mean_arrival {clock} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  if {$count == 0} {
    utl::error FLW 930 "No $clock register has a clock arrival"
  }
  return [expr {$total / $count}]
}

# Name the clock port that a net comes from through buffers only, or give
# "" for a net behind a clock gate or any other cell
proc source_port {net} {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    set bterms [$net getBTerms]
    return [expr {[llength $bterms] > 0 ? [[lindex $bterms 0] getName] : ""}]
  }
  if {![string match BUF* [[$driver getMaster] getName]]} {
    return ""
  }
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [source_port [$iterm getNet]]
    }
  }
  return ""
}

# Collect the clock's ungated buffered nets with their drivers' arrivals
# Every buffer between the clock's port and its gates counts, those that
# the long-wire repair put on the port's wire too, whatever their names.
proc tree_nets {block clock} {
  set port [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]
  set found {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [source_port $net] ne $port} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set arrival [get_property $pin arrival_max_rise]
      if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
        lappend found [list $net $arrival {*}[$iterm getAvgXY]]
      }
    }
  }
  return $found
}

# Hang each macro clock pin that was left off the tree
# Each pin gets a clock buffer of its own beside it, fed from the tree net
# that arrives closest to the mean register arrival less the macro's lead,
# which clock.tcl gives: an SRAM leads so that its inputs meet hold without
# buffers, a hardened block by its own tree's latency. A net is scored by
# how far its arrival plus the wire's delay to the pin, at
# MACRO_CLOCK_WIRE_DELAY ps a micron, misses that target, plus
# MACRO_CLOCK_DISTANCE_COST ps a micron. The level's configuration says why
# it sets each. Without the buffer, a stub of 50 um to an SRAM's clock pin
# clocked it up to 170 ps late.
set buffer_master [[ord::get_db] findMaster $::env(MACRO_CLOCK_BUFFER)]
set buffer_delay $::env(MACRO_CLOCK_BUFFER_DELAY)
set wire_delay $::env(MACRO_CLOCK_WIRE_DELAY)
set distance_cost $::env(MACRO_CLOCK_DISTANCE_COST)
set candidates [dict create]
set hung {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {([$mterm getSigType] ne "CLOCK" && ![string match *clk [$mterm getName]]) || [$iterm getNet] ne "NULL"} {
      continue
    }
    set clock [expr {[$mterm getName] eq "clk" ? "core_clk" : [$mterm getName]}]
    if {![dict exists $candidates $clock]} {
      dict set candidates $clock [tree_nets $block $clock]
      dict set means $clock [mean_arrival $clock]
    }
    set target [expr {[dict get $means $clock] - [macro_clock_lead [[$inst getMaster] getName]] - $buffer_delay}]
    lassign [$iterm getAvgXY] found x y
    set best ""
    set best_cost 1e18
    foreach candidate [dict get $candidates $clock] {
      lassign $candidate net arrival driver_found driver_x driver_y
      set distance [ord::dbu_to_microns [expr {abs($driver_x - $x) + abs($driver_y - $y)}]]
      set cost [expr {abs($arrival + $wire_delay * $distance - $target) + $distance_cost * $distance}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best [list $net $arrival $distance $driver_x $driver_y]
      }
    }
    if {$best eq ""} {
      utl::error FLW 931 "No $clock tree net to hang [$inst getName] on"
    }
    lassign $best net arrival distance driver_x driver_y

    # Place the buffer at the pin and let legalization find it a site
    set name "clkbuf_macro_[llength $hung]"
    set feed $net
    if {[info exists ::env(MACRO_CLOCK_BUFFER_REACH)] && $distance > $::env(MACRO_CLOCK_BUFFER_REACH)} {
      # Take the long wire off the tap net with a second buffer near its
      # driver
      # Fed straight from the tap net, the pin's buffer drew 80 to 94 um of
      # wire from a loaded tree net, with 97 ps of slew at its input at SS.
      # Driven from a buffer near the tap, with no buffer at the pin, the
      # SRAM's 25 fF clock pin at the end of that wire saw 127 to 157 ps.
      set share [expr {$::env(MACRO_CLOCK_BUFFER_REACH) / $distance}]
      set tap_buffer [odb::dbInst_create $block $buffer_master ${name}_tap]
      $tap_buffer setLocation [expr {round($driver_x + $share * ($x - $driver_x)) - [$buffer_master getWidth] / 2}] \
        [expr {round($driver_y + $share * ($y - $driver_y))}]
      $tap_buffer setPlacementStatus PLACED
      set feed [odb::dbNet_create $block "${name}_tap_net"]
      $feed setSigType CLOCK
      [$tap_buffer findITerm A] connect $net
      [$tap_buffer findITerm Y] connect $feed
    }
    set buffer [odb::dbInst_create $block $buffer_master $name]
    $buffer setLocation [expr {$x - [$buffer_master getWidth] / 2}] $y
    $buffer setPlacementStatus PLACED
    set pin_net [odb::dbNet_create $block "${name}_net"]
    $pin_net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $pin_net
    $iterm connect $pin_net
    lappend hung [list [$inst getName]/[$mterm getName] $target $name]
    utl::report [format "Hung %s/%s through %s on %s: %.1f ps wanted at the buffer input, driver at %.1f ps and %.1f um away" \
      [$inst getName] [$mterm getName] $name [$net getName] $target $arrival $distance]
  }
}
# Buffer the hung pins' wires where they are over MACRO_CLOCK_MAX_WIRE_LENGTH
# The choice above reckons an unbuffered wire. Buffered at the tree's own
# limit, the lane's SRAM wires of 54 to 73 um came 56 to 76 ps later than
# wanted, and hold repair took 3,552 buffers against 1,284. Buffered over
# 60 um, they came 78 to 102 ps late, and hold repair stopped at 6,130
# buffers (RSZ-0060). The buffers above were made in the database, so the
# estimate is renewed first (EST-0104 without it).
if {[info exists ::env(MACRO_CLOCK_MAX_WIRE_LENGTH)]} {
  estimate_parasitics -placement
  repair_clock_nets -max_wire_length $::env(MACRO_CLOCK_MAX_WIRE_LENGTH)
}
global_connect
detailed_placement

# Delay the earliest port registers
# Sign-off holds the registers on port paths within 50 ps of their mean
# clock arrival at every corner. Where the tree clocks a net's port
# registers over PORT_REGISTER_EARLY_LIMIT ahead of that mean, they move
# behind a buffer of their own. The port paths are traced with scan_en low,
# as the functional constraints hold it.
proc register_clock_pin {pin} {
  set inst [[sta::sta_to_db_pin $pin] getInst]
  set clock_term [$inst findITerm CLK]
  if {$clock_term eq "NULL" || [string match ICG* [[$inst getMaster] getName]]} {
    return ""
  }
  return [get_pins [$inst getName]/CLK]
}
if {[info exists ::env(PORT_REGISTER_EARLY_LIMIT)]} {
  estimate_parasitics -placement
  set_case_analysis 0 [get_ports scan_en]
  set port_registers [dict create]
  foreach path [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    set pin [register_clock_pin [get_property $path endpoint]]
    if {$pin ne ""} {
      dict set port_registers [get_full_name $pin] $pin
    }
  }
  foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    set start [get_property $path startpoint]
    if {![$start is_top_level_port] && [set pin [register_clock_pin $start]] ne ""} {
      dict set port_registers [get_full_name $pin] $pin
    }
  }
  unset_case_analysis [get_ports scan_en]
  set arrivals [lmap pin [dict values $port_registers] {get_property $pin arrival_max_rise}]
  set port_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set early [dict create]
  foreach pin [dict values $port_registers] arrival $arrivals {
    if {$arrival < $port_mean - $::env(PORT_REGISTER_EARLY_LIMIT)} {
      dict lappend early [get_full_name [get_nets -of_objects $pin]] $pin
    }
  }
  set delayed 0
  dict for {net pins} $early {
    set xs {}
    set ys {}
    foreach pin $pins {
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
    set x [ord::dbu_to_microns [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]]
    set y [ord::dbu_to_microns [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    insert_buffer -buffer_cell $::env(MACRO_CLOCK_BUFFER) -net [get_nets $net] -load_pins $pins \
      -location [list $x $y] -buffer_name clkbuf_port_$delayed -net_name clkbuf_port_${delayed}_net
    incr delayed [llength $pins]
  }
  utl::report [format "Port registers: %d, mean clock arrival %.1f ps, %d over %s ps ahead delayed on %d nets" \
    [llength $arrivals] $port_mean $delayed $::env(PORT_REGISTER_EARLY_LIMIT) [dict size $early]]
  detailed_placement
  estimate_parasitics -placement
}

# Report where each hung pin's clock arrives
estimate_parasitics -placement
foreach entry $hung {
  lassign $entry pin target name
  utl::report [format "Clock at %s: %.1f ps, %.1f ps wanted, slew %.1f ps, %.1f ps at %s/A" $pin \
    [get_property [get_pins $pin] arrival_max_rise] [expr {$target + $buffer_delay}] \
    [get_property [get_pins $pin] slew_max_rise] [get_property [get_pins $name/A] slew_max_rise] $name]
}

# Repair setup and hold against the hung macros, then legalize the repair
report_clock_skew
if {[info exists ::env(REPAIR_MAX_BUFFER_PERCENT)]} {
  repair_timing_helper -max_buffer_percent $::env(REPAIR_MAX_BUFFER_PERCENT)
} else {
  repair_timing_helper
}
detailed_placement
check_placement -verbose
