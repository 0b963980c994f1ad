# Routing layers of the clock

# Clock nets above the leaves, the trunk among them, route on M6 and M7.
# The leaf nets keep the signal layers, so that the flops' pins stay within reach.
set_routing_layers -clock M6-M7
