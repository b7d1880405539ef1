# ============================================================================
# global_route.tcl
# Routing capacity per layer for global routing
# ============================================================================

# The floorplan's 30% on every layer left single tracks of overflow, most
# on Metal4, in the densest solver clusters and beside the pin corners of
# the east macros, all where the real tracks were free. Metal4 and Metal5
# carry the long wires above the pins, so they keep less in reserve. The
# last track then fell on Metal2 or Metal3 at the same places, so these
# give a little more as well. This is set here, not in the floorplan,
# because the placer would read it too.
set_global_routing_layer_adjustment Metal2 0.25
set_global_routing_layer_adjustment Metal3 0.25
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

