# Global route capacity: Metal2 is kept light because crowding it slows detailed routing
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
set_global_routing_layer_adjustment TopMetal1 0.15

# Partition inputs on nets longer than this get a diode beside their pin
set partition_diode_span 300.0
