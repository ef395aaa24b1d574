#==============================================================================
# fastroute_layers.tcl  --  global-route capacity by layer
#==============================================================================

# The first iteration of detailed routing left 17,051 violations on M2 and
# 6,943 on M3 with M7 nearly empty. M2 and M3 lose more capacity here than
# the platform's flat 0.25, so that longer nets climb.
set_global_routing_layer_adjustment M2 0.60
set_global_routing_layer_adjustment M3 0.50
set_global_routing_layer_adjustment M4 0.35
set_global_routing_layer_adjustment M5-M7 0.20
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
