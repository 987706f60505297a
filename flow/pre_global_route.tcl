# GLOBAL ROUTE CAPACITY
# Metal2 carries the cells' pin access and most short connections, so the detailed router
# needs more of it free than of the layers above; Metal4 and Metal5 take the long wires
# across the logic field and between the macro field and the traceback. Placement keeps the
# flat 30% of flow/fastroute.tcl, so cells are not inflated for these settings.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
