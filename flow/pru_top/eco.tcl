# Top ECO

# Repair the routed top on its extracted wires, with scan_en's own paths
# left out and the lanes counted as plain cells by the global router
set ::env(LAYER_PARASITICS_FILE) $::env(BLOCK_FLOW)/setup_eco.tcl

# Repair setup 20 ps past zero
# The changed nets are estimated by Steiner trees until they are routed, and
# on the top their routes came out 50 to 200 ps slower than that (runs/r14).
set ::env(ECO_SETUP_MARGIN) 20

# Repair hold 20 ps past zero
# On the route of runs/r17 sign-off read hold at FF 9.4 ps under this
# stage's own session on the same path (-11.3 ps against -1.9 ps, lane 3's
# point_data into the merger's queue), so the route stage's 10 ps margin
# leaves misses at sign-off.
set ::env(HOLD_SLACK_MARGIN) 20

# Repair slew with the top's own margin, as its route step does
# The shared ECO script repairs 5% under the limit. The nets that the
# repair changes are estimated by Steiner trees until they are routed, and
# on the top the detailed route lengthened such nets past a 5% margin: 216
# pins read over the limit at sign-off on runs/r17.
rename repair_design repair_design_as_installed
proc repair_design {args} {
  set at [lsearch -exact $args -slew_margin]
  if {$at >= 0} {
    lset args [expr {$at + 1}] $::env(SLEW_MARGIN)
  }
  repair_design_as_installed {*}$args
}

# Route every signal net globally again after the repair
# The router's incremental mode stops repair_timing with GRT-0703 as soon as
# a cell is resized, since the new master's pins lie off the kept routes. The
# lane's repair only added buffers; the top's resizes drivers. So the
# incremental start is skipped, and the incremental end becomes a global
# route of every signal net, with their wires taken off first. Routed among
# the kept wires, the 1,719 changed nets saw 5.2% of the tracks in use
# (31.7% on the route stage's first route) and took the low layers: a
# repaired fill_data net came out at 936 ps and setup at -828.0 ps. The
# route takes the top's own settings, timing-driven (runs/r15). The clock
# nets keep their wires. The timing on the global route's wires is reported
# before the detailed route, as the route step reports its own.
rename global_route global_route_as_installed
proc global_route {args} {
  if {"-start_incremental" in $args} {
    return
  }
  if {"-end_incremental" ni $args} {
    global_route_as_installed {*}$args
    return
  }
  set block [ord::get_db_block]
  set signal_nets {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] ne "CLOCK" && [$net getWire] ne "NULL"} {
      lappend signal_nets [$net getName]
    }
  }
  destroy_wires $block $signal_nets
  utl::report "[llength $signal_nets] signal nets lose their wires ahead of the global route"
  global_route_as_installed -congestion_report_file $::env(REPORTS_DIR)/5_4_eco_congestion.rpt \
    {*}$::env(GLOBAL_ROUTE_ARGS)
  estimate_parasitics -global_routing
  report_slacks "After the global route"
}

source $::env(PROJECT_ROOT)/flow/lib/eco_repair.tcl
