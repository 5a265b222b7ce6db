# Routing layers that reach into the top's M7

set_routing_layers -signal M2-M7 -clock M4-M7
