# Clock nets on M6 and M7, as the tree was built and balanced for them

# The routing layers are set at the floorplan, before the clock layers are known, and left every
# layer to the clock. Routed on M2 to M7, the north band's tap nets came out 80 ps slower each than
# the tree had estimated, and hold missed by 159 ps at global route.
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
