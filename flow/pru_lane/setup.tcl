# Lane session setup

# Set wire parasitics
source $::env(PLATFORM_DIR)/setRC.tcl

# The platform's clock wire estimate is 51 ohm/um, but the tree is routed on
# M4 and M5 at about 20 ohm/um, so estimate clock nets with M5.
set_wire_rc -clock -layer M5

# Bar the cells that the platform and the scan swap exclude
set_dont_use $::env(DONT_USE_CELLS)
