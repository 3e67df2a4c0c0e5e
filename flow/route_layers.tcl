# Routing layers and their capacity

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Keep a quarter of M2 and M3 for pin access, and less of the layers above
# The cells' pins are reached on M2 and M3, so the platform's reserve of a
# quarter stays there. M4 to M7 carry no cell pins, and only vias to the layers
# below cost them tracks.
set_global_routing_layer_adjustment M2-M3 $::env(PIN_LAYER_ADJUSTMENT)
set_global_routing_layer_adjustment M4-$::env(MAX_ROUTING_LAYER) $::env(UPPER_LAYER_ADJUSTMENT)
