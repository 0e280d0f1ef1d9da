# Top global routing

# Reserve a quarter of the spine's tracks for the detailed router
set_global_routing_layer_adjustment M2-M5 0.25

# Keep most of M6 and M7, which carry the buses over the lanes
# The router takes the power grid's via stacks as obstructions in the cells
# that hold them, so these adjustments leave them out (the plan's power
# grid section counts the tracks they take).
set_global_routing_layer_adjustment M6 0.05
set_global_routing_layer_adjustment M7 0.10

set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
