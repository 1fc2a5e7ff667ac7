# routing resources
# M2 gives the most to pin access beside the rails, and M7 has already lost
# a third of its tracks to the reservation blockages, which the router
# counts by itself. M3 carried the most global wire (29% against 4 to 19%
# on M4 to M7) and the most detailed-route shorts in the logic, so more of
# it is held back for pin access
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.40
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M6 0.15
set_global_routing_layer_adjustment M7 0.10
