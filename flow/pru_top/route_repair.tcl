# Top repair on the global route's wires
# Slew and capacitance first, with scan_en free, so that its own buffer tree
# is repaired. Setup and hold then with scan_en low, as in the repair after
# the tree (clock.tcl), and a hold pass of the shift paths with the enable's
# own paths left out, as the step after the tree does.
repair_design_helper
set_case_analysis 0 [get_ports scan_en]
repair_timing_helper -max_iterations $::env(ROUTE_REPAIR_MAX_ITERATIONS)
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_iterations $::env(ROUTE_REPAIR_MAX_ITERATIONS) -verbose

# Legalize with room to leave the channels
# The slew repair's buffers on the passing bus's second stage, in a 5.7 um
# channel between lanes, found no site within the default reach (DPL-0036
# on ten buffers, runs/r09), so the legalizer may move cells up to 100 um.
detailed_placement -max_displacement {100 100}
