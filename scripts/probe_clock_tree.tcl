# Clock tree without repair

# Build the tree as the cts step does, then the step after it with every
# repair left out, and write the database for the corner probes
# (probe_clock_corner.tcl). Run through `make probe-clock-top`.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(PRE_CTS_TCL)
repair_clock_inverters
set_dont_use $::env(DONT_USE_CELLS)
utl::report "Tree arguments: $::env(CTS_ARGS)"
clock_tree_synthesis {*}$::env(CTS_ARGS)
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement

# Leave the repairs out of the step after the tree
rename repair_timing repair_timing_skipped
proc repair_timing {args} {
  utl::report "Probe: repair_timing $args left out"
}
proc repair_timing_helper {args} {
  utl::report "Probe: repair_timing_helper left out"
}
source $::env(POST_CTS_TCL)
orfs_write_db $::env(RESULTS_DIR)/4_probe.odb
orfs_write_sdc $::env(RESULTS_DIR)/4_probe.sdc
