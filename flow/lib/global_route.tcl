# Global routing

source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
source $::env(FASTROUTE_TCL)

# Route with the overflows that remain for the detailed router
# The flow's own step reroutes incrementally after its repairs, and an
# incremental route stops on any overflow (GRT-0116), so the routed design
# is repaired by the ECO stage instead.
# Route the clock nets at the default width and spacing
# When the overflow passes end with congestion, the router drops one
# net's non-default rule and starts all its passes again. With hundreds of
# gated clock roots the lane's route had not ended after 30 minutes.
set ndr_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
utl::report "Took the non-default rule off $ndr_nets clock nets"

pin_access

# Count the tracks over the named blocks as free while the router works
# The global router takes about half of the tracks on the layer above a
# block's top routing layer, so M6 over the top's lanes had half of M7's
# capacity and the buses over the lane rows overflowed. During the route
# alone such a block counts as a plain cell, whose obstructions still cover
# M1 to M5. The pin access above runs on the block as it is, since access
# points computed on the plain cell stop the detailed router from writing
# its database (DRT-0300, preferred access point not found).
proc route_globally {} {
  set plain_masters {}
  if {[info exists ::env(GRT_PLAIN_MASTERS)]} {
    foreach name $::env(GRT_PLAIN_MASTERS) {
      set master [[ord::get_db] findMaster $name]
      $master setType CORE
      lappend plain_masters $master
    }
  }
  global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
  foreach master $plain_masters {
    $master setType BLOCK
  }
}
route_globally

# Time the routed guides
proc report_guides_timing {label} {
  utl::report $label
  estimate_parasitics -global_routing
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
}
set_propagated_clock [all_clocks]
report_guides_timing "Timing on the global route"

# Repair on the global route's wires and route the changed nets
# The placement estimates missed what routing gives the long nets: on the
# routed top, 3,024 pins broke the slew limit (the scan enable's buffers
# drove up to 262 um) and hold moved by up to 235 ps. The level's script
# repairs on the guides' parasitics and legalizes. The repairs reroute each
# net they change as they go, and the legalizer's moves are rerouted by an
# incremental route at the end, so the last reading is the router's own.
# A second full route after the repair took as long as the first, and the
# timer then read stale parasitics on over 1,000 pins (EST-0026, runs/r09).
proc route_changed_nets {} {
  set plain_masters {}
  if {[info exists ::env(GRT_PLAIN_MASTERS)]} {
    foreach name $::env(GRT_PLAIN_MASTERS) {
      set master [[ord::get_db] findMaster $name]
      $master setType CORE
      lappend plain_masters $master
    }
  }
  global_route -end_incremental -allow_congestion -verbose \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_repair.rpt
  foreach master $plain_masters {
    $master setType BLOCK
  }
}
if {[info exists ::env(ROUTE_REPAIR_TCL)]} {
  global_route -start_incremental
  source $::env(ROUTE_REPAIR_TCL)
  check_placement -verbose
  route_changed_nets
  report_guides_timing "Timing on the global route after the repair"
}

write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
