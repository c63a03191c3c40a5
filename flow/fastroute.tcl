# GLOBAL ROUTING LAYERS
# Metal2 and Metal3 keep the largest reserve, since crowding them slows detailed routing most on this kit.
# TopMetal1 keeps all of its three tracks a tile: it is the only upright layer over a macro row, and
# with one track held back the nets crossing the rows took Metal5 detours of over a millimetre.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4-Metal5 0.15
set_global_routing_layer_adjustment TopMetal1 0.0
set_routing_layers -signal Metal2-TopMetal1
