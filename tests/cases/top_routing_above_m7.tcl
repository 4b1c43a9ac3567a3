set_routing_layers -signal M2-M8 -clock M2-M7
