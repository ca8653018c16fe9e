# Global route capacity: Metal2 is kept light because crowding it slows detailed routing
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
set_global_routing_layer_adjustment TopMetal1 0.15

# Partition inputs on nets longer than this get a diode beside their pin
set partition_diode_span 150.0

# ECO
# Sign-off counts the port budgets from a mean clock arrival later than the
# flow's, by up to 0.12 ns on the time inputs of the second floorplan, so the
# ECO keeps more than that in hand.
set eco_setup_margin 0.35
# Hold margin of the capture-mode repair, against a flow that reads capture
# hold about 0.025 ns better than sign-off
set test_hold_margin 0.05
