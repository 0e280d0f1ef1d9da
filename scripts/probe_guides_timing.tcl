# Timing of a level's global route, read in a session of its own
#
# Loads the route step's database and guides, estimates every net's
# parasitics from the guides and reports the worst slacks and the worst
# paths (setup at the slow corner, hold at the fast one). It writes nothing.
# Run through `make probe-guides-lane` or `make probe-guides-top`.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
source $::env(FASTROUTE_TCL)
set_propagated_clock [all_clocks]
read_guides $::env(RESULTS_DIR)/route.guide
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -corner slow -group_path_count 3 -format end
report_checks -path_delay min -corner fast -group_path_count 3 -format end
