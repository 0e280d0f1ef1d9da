# Lane repair on the global route's wires
# Slew and capacitance first, then setup and hold, with scan_en free as in
# the repair after the tree, so that the shift paths get hold repair too.
repair_design_helper
repair_timing_helper

# Legalize the new and resized cells
detailed_placement
