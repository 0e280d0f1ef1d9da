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

# Record the timing before the repair
proc report_slacks {label} {
  utl::report $label
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
}
report_slacks "Before the repair"

# Note each signal net's pins and where they stand
proc net_shapes {block} {
  set shapes [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] {*}[[$iterm getInst] getLocation]]
    }
    dict set shapes [$net getName] [lsort $pins]
  }
  return $shapes
}

# Repair on the extracted parasitics, then route the changed nets
# The fill cells leave first so that new cells find sites. Each net whose
# pins changed or moved loses its wires, and the router reroutes only those.
set block [ord::get_db_block]
remove_fillers
set before [net_shapes $block]
set placed_before [dict create]
foreach inst [$block getInsts] {
  dict set placed_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Estimate the changed nets by Steiner trees
# On a routed design repair_timing takes its wires from the global router,
# which has no routes in a new session: it stops with RSZ-0074 after
# global_route -start_incremental and crashes (signal 11 in
# getPinGridPositions) without it. Counted as unrouted, the design keeps
# the extracted parasitics on every net the repair leaves alone, and the
# nets it changes are estimated as at placement.
rename design_is_routed design_is_routed_as_read
proc design_is_routed {args} {
  return 0
}
est::set_parasitics_src placement
# Slew and capacitance first: routed detours, such as those around the
# lane's SRAMs, give slews that the placement estimate did not show
repair_design -verbose
report_slacks "After the electrical repair"
repair_timing -setup_margin 0 -hold_margin $::env(HOLD_SLACK_MARGIN) -repair_tns 100 -verbose
report_slacks "After the repair, on extracted and estimated wires"

# Only new and resized cells move in legalization
# Every other cell is locked in place, so that the nets the repair did not
# touch keep their wires.
set locked {}
set new_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $placed_before $name] || [lindex [dict get $placed_before $name] 0] ne [[$inst getMaster] getName]} {
    incr new_cells
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
utl::report "Legalizing $new_cells new or resized cells around [llength $locked] locked ones"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Nets to reroute: those whose pins changed or moved, and those of every
# cell that touches a new, resized or moved cell
# A neighbour's pin can lose the access point that its old wire ends on,
# and the detailed router then stops with DRT-1231 on a net that was not
# otherwise touched.
set reroute [dict create]
dict for {name pins} [net_shapes $block] {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    dict set reroute $name 1
  }
}
set changed_nets [dict size $reroute]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set changed_boxes {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $placed_before $name] || [dict get $placed_before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    set box [$inst getBBox]
    lappend changed_boxes [list [expr {[$box xMin] - $site_width}] [$box yMin] [expr {[$box xMax] + $site_width}] [$box yMax]]
  }
}
set neighbours 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE"} {
    continue
  }
  set box [$inst getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  foreach cbox $changed_boxes {
    lassign $cbox cx0 cy0 cx1 cy1
    if {$x0 <= $cx1 && $cx0 <= $x1 && $y0 < $cy1 && $cy0 < $y1} {
      incr neighbours
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set reroute [$net getName] 1
        }
      }
      break
    }
  }
}
proc destroy_wires {block names} {
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
destroy_wires $block [dict keys $reroute]
utl::report "Rerouting [dict size $reroute] nets: $changed_nets whose pins changed or moved, the rest on $neighbours cells beside a changed one"

# Only the nets to reroute keep guides
# The detailed router routes every net that has guides and keeps the wires
# it reads: with the route stage's guides left on all nets, a lane ECO
# rerouted every net over its old wires (1,238,872 violations after the
# first pass).
foreach net [$block getNets] {
  $net clearGuides
}

# Route the nets without wires
# A full global route skips the nets that keep their wires. The named
# blocks count as plain cells while it works, as in the global route stage,
# after the pin access has run on them as blocks.
proc route_unrouted_nets {} {
  set masters {}
  if {[info exists ::env(GRT_PLAIN_MASTERS)]} {
    foreach name $::env(GRT_PLAIN_MASTERS) {
      lappend masters [[ord::get_db] findMaster $name]
    }
  }
  foreach master $masters {
    $master setType CORE
  }
  global_route -allow_congestion -verbose
  foreach master $masters {
    $master setType BLOCK
  }
}
if {[info exists ::env(GRT_PLAIN_MASTERS)]} {
  pin_access
}
route_unrouted_nets
# Bound the router's passes, since violations that the route stage left
# would otherwise hold it for all 64
# A pin can still lose the access point that its old wire ends on, and the
# router then stops with DRT-1231. That pin's net loses its wires and the
# route runs again, at most four times. The error names the pin only in
# the log, so the log is read back.
set tries 0
while 1 {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1 -droute_end_iter 5} message]
  set route_log [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  incr tries
  if {$tries > 4 || ![regexp {DRT-1231\] Pin (\S+) does not have access point} $route_log -> pin_name]} {
    error "ECO detailed route failed: $message"
  }
  set slash [string last / $pin_name]
  set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
  set iterm NULL
  if {$inst ne "NULL"} {
    set iterm [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
  }
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "ECO detailed route failed on pin $pin_name, which has no net: $message"
  }
  set net [$iterm getNet]
  utl::report "Pin $pin_name lost its access point; rerouting net [$net getName] as well"
  destroy_wires $block [list [$net getName]]
  route_unrouted_nets
}
filler_placement $::env(FILL_CELLS)
global_connect

orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb

# Record the timing after the repair, on freshly extracted wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/5_4_eco_after.spef
write_spef $spef
read_spef $spef
report_slacks "After the repair"
