# racc from global route to GDS, on top of the clock tree settings

include $(dir $(lastword $(MAKEFILE_LIST)))back.mk

# Routing
# Clock wires go on M6 and M7, as the tree was sized for them. That overflowed once, when 64 clock
# gates of the modulus table stood in one pile with their trees at double spacing, and holds since
# the gates stand by their registers. Long nets, the scan ports to the far lanes above all, are
# routed on the low-resistance layers first.
export MIN_CLK_ROUTING_LAYER = M6
export ENABLE_RESISTANCE_AWARE = 1
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/grt_post.tcl

# GDS
# The lanes come in as the routed lane's own GDS. The SRAMs inside it are abstracts and stay empty.
export ADDITIONAL_GDS = $(LANE_GDS)
