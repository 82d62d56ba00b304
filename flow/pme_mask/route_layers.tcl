# Mask partition routing reserve

# Keep a quarter of the tracks on M2 to M4 for pin access, as in placement,
# and less on M5 and M6, which reach no cell or memory pin. With a quarter
# on every layer the global route left 55 gcell edges a track over, mostly
# on M6 at the mouths of the memories' pin channels.
set_global_routing_layer_adjustment M2-M4 0.25
set_global_routing_layer_adjustment M5-M6 0.15
