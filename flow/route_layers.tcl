# Routing layers

# Signals use M2 to M7 and clocks M5 and M6; M8 and M9 carry power alone.
set_routing_layers -signal M2-M7
set_routing_layers -clock M5-M6
set_global_routing_layer_adjustment M2-M7 0.25
