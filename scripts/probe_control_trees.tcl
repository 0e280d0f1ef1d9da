# Control trees on a placed top
#
# Builds the port buffers and control trees on the placed database, as the
# placement step does after global placement, follows with the placement's
# own repair and legalization, and writes 3_place_control.odb beside it for
# `make probe-control-top PROBE_ODB=3_place_control.odb`. Run through
# `make probe-control-trees-top`.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(PROJECT_ROOT)/flow/lib/control_trees.tcl

# Repair and legalize as the placement step does
repair_design_helper
detailed_placement -max_displacement {100 100}
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/3_place_control.odb
