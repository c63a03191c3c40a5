# GLOBAL ROUTING LAYERS
# Metal2 and Metal3 keep the largest reserve, since crowding them slows detailed routing most on this kit.
# TopMetal1 keeps all of its three tracks a tile: it is the only upright layer over a macro row, and
# with one track held back the nets crossing the rows took Metal5 detours of over a millimetre.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
set_global_routing_layer_adjustment TopMetal1 0.0

# CLOCK LAYERS
# Clock nets stay on Metal4 and above, whose resistance is a quarter of Metal2's. Leaf nets that
# cross a macro row otherwise ran 400 um of Metal2 through a column gap and reached 900 ps of slew.
set_routing_layers -signal Metal2-TopMetal1 -clock Metal4-TopMetal1
