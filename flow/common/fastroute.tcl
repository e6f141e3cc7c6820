# Global routing layers and capacity

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Leave room on the lower layers
# Crowded Metal2 slows detailed routing most, so it keeps the largest share free. A level can give other shares
# (GRT_ADJUSTMENTS: Metal2, Metal3 and the layers above).
lassign $::env(GRT_ADJUSTMENTS) metal2 metal3 upper
set_global_routing_layer_adjustment Metal2 $metal2
set_global_routing_layer_adjustment Metal3 $metal3
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) $upper
