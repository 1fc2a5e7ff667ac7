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

# repair on global-route parasitics
# routed wires read up to 6% more slew than the estimate that repair_design
# had judged them on (339 against 320 ps at SS), so this stage repairs with
# a 10% slew margin. scan_enable keeps its case analysis here: with it free,
# the global-route estimate put the shift paths into gated flops up to
# 64 ps short of hold, and hold repair ran for half an hour
# without passing -40.8 ps on one of them. the tree stage and the ECO round
# repair the shift paths with scan_enable free
set ::env(SLEW_MARGIN) 10

# the global-route estimate came within 1 to 2 ps of the extracted hold
# slack at the registers, but repair stops at its margin, and about 1,250
# endpoints of the previous build lay 10 to 15 ps above it and fell below
# 10 ps once routed. the tree stage keeps 10 ps
set ::env(HOLD_SLACK_MARGIN) 15
