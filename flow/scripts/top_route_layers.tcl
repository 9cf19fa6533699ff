# Global-route capacity per layer at the top (PRE_GLOBAL_ROUTE_TCL).
# The platform reserves 25% of every layer. The top's first detailed route on that
# setting left 43,787 violations after its initial route, three quarters of them on
# M2 and M3, where the cells' pins are reached (runs/top_route_1.rst), while global
# routing used 13% of M2 and 31% of M3 and under 22% of M4 to M7. Reserving more of
# M2 and M3 and less above moves the guides' long runs up and leaves the lower
# layers to pin access. Set here and not in the floorplan, so that the placer's
# routability estimate is not changed with it.
set_global_routing_layer_adjustment M2 0.65
set_global_routing_layer_adjustment M3 0.50
set_global_routing_layer_adjustment M4-$::env(MAX_ROUTING_LAYER) 0.15

# The tree step estimates the clock's wires on M5. On global routes with the clock free to take
# any layer, the register clocks arrived 56 ps later on average at the slow corner (up to 200
# ps) and hold TNS was -23.2 ns; with the clock held to M5 and above, 30 ps (up to 139 ps) and
# -11.0 ns. A leaf's last connections still come down to the pins.
set_routing_layers -clock M5-$::env(MAX_ROUTING_LAYER)
