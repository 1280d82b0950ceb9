# Share of each layer kept back for detailed routing
# M6 and M7 are the only signal layers over the slices, where they are mostly free. The
# spine's M2 to M5 carry the buses along it, and with the stock quarter kept back there
# the route overflowed again once the repair after it had added its hold buffers.
set_global_routing_layer_adjustment M2-M5 0.15
set_global_routing_layer_adjustment M6-M7 0
