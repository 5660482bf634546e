source $::env(SWM_FLOW_DIR)/global_route.tcl

# Clock layers
# Global routing counts every clock net, the leaf nets among them, as a clock
# net. Held to M5 and M6 in the compact tile, they left 230 gcell edges over
# capacity on M5 and M6, over page 0 of the map and in its channel, with M7 at
# 8% (run r31); with M7 as well there were none.
set_routing_layers -clock M5-M7
