# GLOBAL ROUTING LAYERS
# The first routed build used the platform's flat adjustment of 0.25. Global
# routing then put 48% of M2 and 41% of M3 to use against 9% of M5 and 0.1%
# of M7, and detailed routing left 33,493 violations after its first pass,
# most of them end-of-line and spacing on the lower layers where the cell
# pins are reached. Less capacity on M2 and M3 sends the longer wires up.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.40
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5-M7 0.15
