# Top session setup for the kit update ECO

# Read the updated kit's setup of the top
source $::env(KIT_SETUP)

# Leave scan_en's own paths out of the repair
# Sign-off holds scan_en constant in both modes, so they are timed in
# neither. With the flow's core_clk budget they become paths across clocks
# to the bus and ring domains' flops, which the repair would chase.
set_false_path -from [get_ports scan_en]
