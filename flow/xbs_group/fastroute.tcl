# Global routing capacity

# Keep a quarter of M2 to M4 for pin access, and less of M5 and M6, which
# carry no pin access over the macros and alone cross the stacks. M3 keeps
# less than M2 and M4 because channel B runs out of vertical tracks beside
# the register files first.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.15
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5-M6 0.10
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
