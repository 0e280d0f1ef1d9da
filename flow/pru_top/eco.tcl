# Top ECO

# Repair the routed top on its extracted wires, with scan_en's own paths
# left out and the lanes counted as plain cells by the global router
set ::env(LAYER_PARASITICS_FILE) $::env(BLOCK_FLOW)/setup_eco.tcl
set ::env(ECO_SETUP_MARGIN) 0

source $::env(PROJECT_ROOT)/flow/lib/eco_repair.tcl
