# Lane ECO

# Repair setup to a margin over the flow's own reading
# The flow's session leaves scan_en free and extracts with the flow's
# rules, and read setup 4.8 ps better than sign-off on the lane of
# runs/r09. A full detailed route then moves slack by up to 7 ps.
set ::env(ECO_SETUP_MARGIN) 10

# Repair the routed lane on its extracted wires
source $::env(PROJECT_ROOT)/flow/lib/eco_repair.tcl
