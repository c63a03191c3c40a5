# GLOBAL ROUTING LAYERS
# Metal2 and Metal3 keep the largest reserve, since crowding them slows detailed routing most on this kit.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-TopMetal1 0.15
set_routing_layers -signal Metal2-TopMetal1
