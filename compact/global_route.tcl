source $::env(SWM_FLOW_DIR)/global_route.tcl

# Clock layers
# Global routing counts every clock net, the leaf nets among them, as a clock
# net. Held to M5 and M6 in the compact tile, they left 230 gcell edges over
# capacity on M5 and M6, over page 0 of the map and in its channel, with M7 at
# 8% (run r31); with M7 as well there were none.
set_routing_layers -clock M5-M7

# East-west capacity
# Over the banks and the map pages only M6 runs east and west, and with the
# platform's 0.25 the nets between the pair channels of a row overflowed it
# (run r33, 147 gcell edges). The detailed router gets 0.10 of M6.
set_global_routing_layer_adjustment M6 0.10
