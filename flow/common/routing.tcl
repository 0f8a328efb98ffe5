# ---------------------------------------------------------------
# routing.tcl : signal layers and global route capacity
# ---------------------------------------------------------------
set_routing_layers -signal Metal2-Metal5

# Crowding Metal2 slows detailed routing most, so global routing leaves
# most of it for pin access.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
