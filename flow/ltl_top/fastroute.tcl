# Global routing layers of the top

# Signals and clocks route on M2 to M7. M8 is in the router's range only at zero
# capacity: with M7 as its top layer, the router takes M7 over a partition as one
# layer boxed in between the partition's M6 obstruction and the range's end, blocks
# it too, and no wire could cross a partition. The adjustments must follow the range.
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-M8
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-M8
set_global_routing_layer_adjustment M2-M7 0.25
set_global_routing_layer_adjustment M8 1.0
