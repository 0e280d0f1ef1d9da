# Timing repair on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
source $::env(FASTROUTE_TCL)
set_propagated_clock [all_clocks]

# Read the routed wires' parasitics
# They are extracted in a session of their own, since the extractor
# reorders the wires in the database and the detailed router then reads
# them as broken (over 400,000 violations in its first pass on the lane).
read_spef $::env(RESULTS_DIR)/5_4_eco_before.spef

# Report setup and hold at each corner
proc report_slacks {label} {
  foreach name [sta::scenes] {
    set scene [sta::find_scene $name]
    utl::report [format "%s, %s: setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps" $label $name \
      [expr {[sta::worst_slack_scene $scene max] * 1e12}] \
      [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}] \
      [expr {[sta::worst_slack_scene $scene min] * 1e12}] \
      [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e12}]]
    report_checks -path_delay max -corner $name -format end -group_path_count 1
    report_checks -path_delay min -corner $name -format end -group_path_count 1
  }
  utl::report "$label: [sta::max_slew_violation_count] pins over their slew limit"
}
report_slacks "Before the repair"

# Note each signal net's pins, their cells and where they stand
proc net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set terms {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend terms [list [$inst getName] [[$inst getMaster] getName] [[$iterm getMTerm] getName] {*}[$inst getLocation]]
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}
proc placements {block} {
  set places [dict create]
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $places
}

# Count the named blocks as plain cells while the global router works
# The pin access runs on them as blocks first, as in the global route stage.
proc global_route_plain {args} {
  set masters {}
  if {[info exists ::env(GRT_PLAIN_MASTERS)]} {
    foreach name $::env(GRT_PLAIN_MASTERS) {
      lappend masters [[ord::get_db] findMaster $name]
    }
  }
  foreach master $masters {
    $master setType CORE
  }
  global_route {*}$args
  foreach master $masters {
    $master setType BLOCK
  }
}

# Take the fill cells out so that new cells find sites
set block [ord::get_db_block]
remove_fillers
set pins_before [net_pins $block]
set placed_before [placements $block]

# Track the nets that the repair touches
# The global router keeps every net's route from the route stage's guides
# and reroutes only the nets whose pins change, around the others' wires.
global_route_plain -start_incremental

# Estimate the changed nets by Steiner trees
# On a routed design repair_timing takes its wires from the detailed
# routes, which a new session does not hold. Counted as unrouted, with the
# placement estimate as the source, the design keeps the extracted
# parasitics on every net that the repair leaves alone, and only the nets
# that it changes are estimated.
rename design_is_routed design_is_routed_as_read
proc design_is_routed {args} {
  return 0
}
est::set_parasitics_src placement

# Repair slew and capacitance, then setup and hold
# Routed detours, such as those around the lane's SRAMs, give slews that
# the placement estimate did not show. Slew is repaired to 5% under the
# limit, because this session counts the slow corner's slews alone, and a
# 107-pin net of the lane that read 319.6 ps at SS read 330.8 ps at FF
# after the full route (runs/r13).
repair_design -slew_margin 5 -verbose
report_slacks "After the electrical repair"
repair_timing -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) -repair_tns 100 -verbose
report_slacks "After the repair, on extracted and estimated wires"

# Legalize only the new and resized cells
# Every other cell is locked in place, so that the nets that the repair
# did not touch keep their wires.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed_before $name] && [lindex [dict get $placed_before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Count the cells that the repair changed
set placed_after [placements $block]
set added 0
set resized 0
set moved 0
dict for {name place} $placed_after {
  if {![dict exists $placed_before $name]} {
    incr added
  } elseif {[lindex [dict get $placed_before $name] 0] ne [lindex $place 0]} {
    incr resized
  } elseif {[dict get $placed_before $name] ne $place} {
    incr moved
  }
}
set removed 0
dict for {name place} $placed_before {
  if {![dict exists $placed_after $name]} {
    incr removed
  }
}
utl::report "Repair changed [expr {$added + $resized + $removed}] of [dict size $placed_before] cells: $added added, $resized resized, $removed removed; $moved others moved"

# Unroute each net whose pins changed or moved
proc destroy_wires {block names} {
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
set changed_nets {}
dict for {name terms} [net_pins $block] {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $terms} {
    lappend changed_nets $name
  }
}
destroy_wires $block $changed_nets
utl::report "Rerouting [llength $changed_nets] nets whose pins changed or moved"

# Route the changed nets globally
# Every other net keeps the route stage's guides.
if {[info exists ::env(GRT_PLAIN_MASTERS)]} {
  pin_access
}
global_route_plain -end_incremental -allow_congestion -verbose
set guided 0
foreach net [$block getNets] {
  if {[llength [$net getGuides]] > 0} {
    incr guided
  }
}
utl::report "$guided nets hold guides for the detailed router"

# Unroute every other signal net, and keep the clock nets' wires
# A detailed route of the changed nets alone among the kept wires stalled
# at 906 violations on the lane (runs/r10): the new cells stand in gaps that
# the kept wires already cross, and the router did not clear the shorts
# against wires it had not been given to route. With every signal wire
# gone the router works from the guides, as in the route stage. The clock
# nets keep their wires, since routing them again moved a capture clock by
# 69 ps (runs/r12).
proc wire_shapes {wire} {
  set shapes {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $shape]} {
      set box [$shape cget -shape]
      lappend shapes [list [[$shape cget -layer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return [lsort $shapes]
}
set clock_shapes [dict create]
set signal_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  if {[$net getSigType] eq "CLOCK"} {
    dict set clock_shapes [$net getName] [wire_shapes [$net getWire]]
  } else {
    lappend signal_nets [$net getName]
  }
}
destroy_wires $block $signal_nets
utl::report "[llength $signal_nets] more signal nets lose their wires; [dict size $clock_shapes] clock nets keep theirs"

# Route every signal net in detail
# A pin beside a new cell can lose its access point, and the router then
# stops with DRT-1231, also on a net that the repair did not touch. That
# net loses its wires too and the route runs again, at most four times.
# The error names the pin only in the log, so the log is read back.
set drc_report $::env(REPORTS_DIR)/5_4_eco_drc.rpt
set tries 0
while 1 {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $drc_report -verbose 1 \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)} message]
  set route_log [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  incr tries
  set lost {}
  foreach {- pin_name} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $route_log] {
    set slash [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      error "ECO detailed route failed on pin $pin_name, whose cell is not found: $message"
    }
    set iterm [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "ECO detailed route failed on pin $pin_name, which has no net: $message"
    }
    lappend lost [[$iterm getNet] getName]
  }
  if {$tries > 4 || [llength $lost] == 0} {
    error "ECO detailed route failed: $message"
  }
  utl::report "Pins without access points on nets [join $lost {, }]: rerouting them as well"
  destroy_wires $block $lost
}

# Count the clock nets whose wires the router changed
set clocks_changed 0
dict for {name shapes} $clock_shapes {
  set wire [[$block findNet $name] getWire]
  if {$wire eq "NULL" || [wire_shapes $wire] ne $shapes} {
    incr clocks_changed
  }
}
utl::report "The detailed route changed the wires of $clocks_changed of [dict size $clock_shapes] clock nets"

# Compare the router's violations with those the route stage left
# A violation that overlaps none of the route stage's markers is the
# ECO's own, and the stage fails on it.
proc drc_markers {file} {
  set stream [open $file]
  set markers {}
  while {[gets $stream line] >= 0} {
    if {[regexp {^violation type: (.*)$} $line -> type]} {
      set kind $type
    } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line -> x0 y0 x1 y1 layer]} {
      lappend markers [list $kind $layer $x0 $y0 $x1 $y1]
    }
  }
  close $stream
  return $markers
}
set old_markers [drc_markers $::env(REPORTS_DIR)/5_route_drc.rpt]
set own 0
set kept 0
foreach marker [drc_markers $drc_report] {
  lassign $marker kind layer x0 y0 x1 y1
  set near 0
  foreach old $old_markers {
    lassign $old - old_layer ox0 oy0 ox1 oy1
    if {$x0 <= $ox1 + 1.0 && $ox0 - 1.0 <= $x1 && $y0 <= $oy1 + 1.0 && $oy0 - 1.0 <= $y1} {
      set near 1
      break
    }
  }
  if {$near} {
    incr kept
  } else {
    incr own
    utl::report "ECO violation: $kind on $layer at ($x0, $y0) - ($x1, $y1)"
  }
}
utl::report "Routing violations after the ECO: [expr {$own + $kept}], of which $kept lie within 1 um of the route stage's [llength $old_markers] and $own elsewhere"
if {$own > 0} {
  orfs_write_db $::env(RESULTS_DIR)/5_4_eco_failed.odb
  error "The ECO's route left $own violations away from the route stage's; its database is 5_4_eco_failed.odb, which no stage reads"
}

# Put the fill cells back and write the database
filler_placement $::env(FILL_CELLS)
global_connect
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb

# Report the timing after the repair, on freshly extracted wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/5_4_eco_after.spef
write_spef $spef
read_spef $spef
report_slacks "After the ECO"
