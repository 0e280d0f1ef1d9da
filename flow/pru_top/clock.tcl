# Top clock tree

# Size the clock gates for the clock-path slew limit
source $::env(PROJECT_ROOT)/flow/lib/size_clock_gates.tcl

# Build the trunks and taps, and list their nets for the tree builder
source $::env(BLOCK_FLOW)/clock_trunk.tcl

# Hold scan_en low for the tree and its repair, as the functional SDC does,
# also where the step after the tree reads the session setup again. With it
# free, hold repair faced the shift paths of 7,690 scan inputs and scan_en
# paths across clocks at once, and stood at -2.7 ns after 280 passes. The
# step after the tree repairs the shift paths in a hold pass of their own.
set_case_analysis 0 [get_ports scan_en]
set ::env(LAYER_PARASITICS_FILE) $::env(BLOCK_FLOW)/setup_tree.tcl
