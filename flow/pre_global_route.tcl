# GLOBAL ROUTE CAPACITY
# Metal2 carries the cells' pin access, so the detailed router needs more of it free than of
# the layers above. Metal3 and Metal5 carry the channels' traffic into the logic field, where
# Metal3 was full at the channel mouths with 50% held back, so it keeps 30%. Placement keeps
# the flat 30% of flow/fastroute.tcl, so cells are not inflated for these settings.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
