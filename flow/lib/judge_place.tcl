# Placement checks and placed timing

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
set block [ord::get_db_block]
set failures {}

# Read the block's own constraints, keeping what the reader says
# A get_* that matches nothing only warns, so the warnings are caught here.
utl::teeStringBegin
read_sdc $::env(BLOCK_SDC)
set sdc_log [utl::teeStringEnd]
foreach line [split $sdc_log "\n"] {
  if {[regexp {WARNING|ERROR} $line] && [regexp {not found|no match|matches nothing} $line]} {
    lappend failures "constraint matches nothing: $line"
  }
}
source $::env(LAYER_PARASITICS_FILE)

# Check that every endpoint is constrained and clocked
# check_setup also lists an endpoint that only a path delay exception bounds,
# such as a reset synchronizer behind its pin's set_max_delay, so such an
# endpoint passes when it has a constrained path. Ports named in
# UNSTITCHED_SCAN_PORTS pass only while no path at all reaches them.
set unstitched [expr {[info exists ::env(UNSTITCHED_SCAN_PORTS)] ? $::env(UNSTITCHED_SCAN_PORTS) : {}}]
set accepted 0
foreach error [sta::check_timing_cmd 0 0 1 1 1 1 1] {
  set message [lindex $error 0]
  foreach name [lrange $error 1 end] {
    set object [sta::find_pin $name]
    if {$object eq "NULL"} {
      set object [get_ports -quiet [string map {\[ \\[ \] \\]} $name]]
    }
    set bounded [expr {$object ne "" && [llength [find_timing_paths -to $object -path_delay max]]}]
    set reached [expr {$object ne "" && [llength [find_timing_paths -to $object -path_delay max -unconstrained]]}]
    set port [regsub {\[\d+\]$} $name ""]
    if {[string match "*unconstrained endpoints*" $message] && ($bounded || ($port in $unstitched && !$reached))} {
      incr accepted
    } else {
      lappend failures "check_setup: $name ([regsub {^Warning: } $message {}])"
    }
  }
}
utl::report "Endpoints accepted from check_setup: $accepted"

# Check legal placement of cells and macros
if {[catch {check_placement -verbose} message]} {
  lappend failures "check_placement: $message"
}
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is not fixed ([$inst getPlacementStatus])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    lappend failures "macro $name has orientation [$inst getOrient]"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}

# Check that every supply pin is on its net and every net reaches the grid
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr floating
    }
  }
}
if {$floating} {
  lappend failures "$floating supply pins are not connected"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "check_power_grid $net: $message"
  }
}

# Report placed timing at the slow corner
estimate_parasitics -placement
set report $::env(REPORTS_DIR)/3_placed_timing.rpt
set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set stream [open $report w]
puts $stream [format "design %s" $::env(DESIGN_NAME)]
puts $stream [format "corner %s, libraries %s" $::env(CORNER) [lindex $::env(LIB_FILES) 0]]
puts $stream [format "wns_ps %.1f" $wns]
puts $stream [format "tns_ps %.1f" $tns]
puts $stream "\nWorst path of each group of like paths, bus bits folded together"
puts $stream "(slack ps, levels of logic, failing paths in the group, startpoint, endpoint)"
set groups [dict create]
foreach path_end [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -sort_by_slack] {
  set slack [get_property $path_end slack]
  set start [get_full_name [get_property $path_end startpoint]]
  set end [get_full_name [get_property $path_end endpoint]]
  set key [regsub -all {\[\d+\]} "$start $end" {[*]}]
  if {[dict exists $groups $key]} {
    if {$slack < 0} {
      dict set groups $key failing [expr {[dict get $groups $key failing] + 1}]
    }
    continue
  }
  if {[dict size $groups] >= 30} {
    continue
  }

  # Count the cells between the launching and capturing registers
  set levels 0
  set previous ""
  foreach point [get_property $path_end points] {
    set inst [[get_property $point pin] instance]
    if {$inst eq "NULL" || $inst eq $previous} {
      continue
    }
    set previous $inst
    set db_inst [sta::sta_to_db_inst $inst]
    if {$db_inst ne "NULL" && ![[$db_inst getMaster] isSequential] && ![[$db_inst getMaster] isBlock]} {
      incr levels
    }
  }
  dict set groups $key [dict create slack $slack levels $levels failing [expr {$slack < 0}] start $start end $end]
}
dict for {key group} $groups {
  puts $stream [format "%8.1f %3d %5d  %s  %s" [dict get $group slack] [dict get $group levels] \
    [dict get $group failing] [dict get $group start] [dict get $group end]]
}
close $stream
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {fanout cap slew} \
  -digits 1 >> $report
utl::report [format "Placed %s at the slow corner: WNS %.1f ps, TNS %.1f ps" $::env(DESIGN_NAME) $wns $tns]

# Stop on any failure
foreach failure $failures {
  utl::warn FLW 910 $failure
}
if {[llength $failures]} {
  utl::error FLW 911 "[llength $failures] placement checks failed"
}
