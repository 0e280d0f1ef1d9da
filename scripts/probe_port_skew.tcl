# Port registers' clock arrivals after the tree

source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Hold scan_en low, as the functional constraints do
set_case_analysis 0 [get_ports scan_en]

# Find the registers on port paths
proc clock_pin {pin} {
  set inst [[sta::sta_to_db_pin $pin] getInst]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* [[$inst getMaster] getName]]} {
      return [get_full_name [get_pins [$inst getName]/CLK]]
    }
  }
  return ""
}
set registers {}
foreach path [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  set name [clock_pin [get_property $path endpoint]]
  if {$name ne ""} { dict set registers $name 1 }
}
foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  set start [get_property $path startpoint]
  if {![$start is_top_level_port]} {
    set name [clock_pin $start]
    if {$name ne ""} { dict set registers $name 1 }
  }
}

# Report their arrivals and the gates ahead of the late ones
set arrivals {}
foreach name [dict keys $registers] {
  set arrival [get_property [get_pins $name] arrival_max_rise]
  if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
    lappend arrivals [list $name $arrival]
  }
}
set mean [expr {[tcl::mathop::+ {*}[lmap entry $arrivals {lindex $entry 1}]] / [llength $arrivals]}]
puts [format "probe: %d port registers, mean %.1f ps" [llength $arrivals] $mean]
set sorted [lsort -real -index 1 $arrivals]
foreach entry [concat [lrange $sorted 0 9] [lrange $sorted end-29 end]] {
  lassign $entry name arrival
  set net [[sta::sta_to_db_pin [get_pins $name]] getNet]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [[$iterm getInst] getName] }
  }
  puts [format "probe: %-70s %7.1f ps (%+.1f) from %s" $name $arrival [expr {$arrival - $mean}] $driver]
}
set over 0
foreach entry $arrivals {
  if {abs([lindex $entry 1] - $mean) > 50} { incr over }
}
puts "probe: $over over 50 ps from the mean"

# Report the worst clock-pin slew
set worst 0.0
set worst_pin ""
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max_rise]
  if {[string is double -strict $slew] && $slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
}
puts [format "probe: worst register clock-pin slew %.1f ps at %s" $worst $worst_pin]
