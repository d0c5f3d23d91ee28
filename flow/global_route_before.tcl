# routing capacity by layer
# M2 carries most pin access under the cell rows, and M3 the short hops from
# it, so both keep more room free than the stock 0.25
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-M7 0.2
