# Top session setup

# Set wire parasitics
source $::env(PLATFORM_DIR)/setRC.tcl

# The platform's clock wire estimate is 51 ohm/um, but the tree is routed on
# M4 and M5 at about 20 ohm/um, so estimate clock nets with M5.
set_wire_rc -clock -layer M5

# Bar the cells that the platform and the scan swap exclude
set_dont_use $::env(DONT_USE_CELLS)

# Give the M8 and M9 mesh its resistance, which the platform leaves out
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Estimate signal wires on M6 and M7
# Every long top net crosses a lane row, where only M6 and M7 are free, while
# the spine's short nets are ruled by pin capacitance. The platform's single
# estimate gives the long runs 2.6 times the resistance of M7.
set_wire_rc -signal -layers {M6 M7}
