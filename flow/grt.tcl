# CLOCK LAYERS
# Clock nets above the leaves, the trunks first, route on M6 and M7.
set_routing_layers -clock M6-M7
