# Top repair on the global route's wires
# Slew and capacitance first, with scan_en free, so that its own buffer tree
# is repaired. Setup and hold then with scan_en low, as in the repair after
# the tree (clock.tcl), and a hold pass of the shift paths with the enable's
# own paths left out, as the step after the tree does.
# The setup repairs keep every buffer: on the top of commit 678dfb6 the
# incremental router's edge usage underflowed (GRT-0228, usage 65535) after
# the repair had taken buffers off a scan output's path and put them back.
repair_design_helper
set_case_analysis 0 [get_ports scan_en]
repair_timing_helper -max_iterations $::env(ROUTE_REPAIR_MAX_ITERATIONS) -skip_buffer_removal
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_iterations $::env(ROUTE_REPAIR_MAX_ITERATIONS) -verbose

# Legalize with room to leave the channels
# The slew repair's buffers on the passing bus's second stage, in a 5.7 um
# channel between lanes, found no site within the default reach (DPL-0036
# on ten buffers, runs/r09), so the legalizer may move cells up to 100 um.
detailed_placement -max_displacement {100 100}

# Route the changed nets and repair once more on their routes
# On the top of runs/r11 the repair left setup at -38.2 ps, and the
# incremental route of the 6,095 nets that it and the legalizer changed took
# it to -132.8 ps (TNS -9,341 to -40,667 ps), which sign-off then read as
# -174.9 ps. The second repair sees those routes, and the global route
# script routes its own changes at the end.
check_placement -verbose
route_changed_nets
report_guides_timing "Timing on the global route after the first repair"
global_route -start_incremental
repair_design_helper
set_case_analysis 0 [get_ports scan_en]
repair_timing_helper -max_iterations $::env(ROUTE_REPAIR_MAX_ITERATIONS) -skip_buffer_removal
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_iterations $::env(ROUTE_REPAIR_MAX_ITERATIONS) -verbose
detailed_placement -max_displacement {100 100}
